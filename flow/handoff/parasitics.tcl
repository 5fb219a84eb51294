# Hand-off parasitics

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set def_file [require_file $::env(HANDOFF_DEF) "final DEF"]
set out_dir $::env(HANDOFF_OUT)

# Read the final layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file
stage_log "read $def_file"

# Extract with the platform's rules and via resistances
# The kit has one rule set, so the same extraction serves every RC corner.
# The RC settings take their units from a library, which is read first.
read_corner_libraries SS
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef.raw

# Blank the date, so that a view rebuilt from the same layout keeps its sum
set text [read_text $out_dir/$design.spef.raw]
if {![regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text]} {
  error "no date line in $out_dir/$design.spef.raw"
}
foreach corner $timing_corners {
  set stream [open $out_dir/${design}_$corner.spef w]
  puts -nonewline $stream $text
  close $stream
  stage_log "wrote $out_dir/${design}_$corner.spef"
}
file delete $out_dir/$design.spef.raw
