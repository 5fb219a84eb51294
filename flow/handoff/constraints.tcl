# Hand-off constraints of one mode

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set db_file [require_file $::env(HANDOFF_DB) "final database"]
set sdc_file [require_file $::env(HANDOFF_SDC) "$mode constraints"]
set out_file $::env(HANDOFF_OUT_SDC)

# Read the mode on the routed layout at both corners
# The port budgets count from a register near the mean clock arrival at
# every corner, so both corners and their parasitics are loaded.
read_timing_corners $timing_corners
read_db $db_file
foreach corner $timing_corners {
  read_spef -corner $corner [require_file $::env(HANDOFF_SPEF_$corner) "$corner parasitics"]
}
set ::clock_tree_built 1
read_sdc $sdc_file
stage_log "read $db_file, $sdc_file and the parasitics of [join $timing_corners { and }]"

# Write the mode with every helper resolved
# The writer names the slow library in each set_driving_cell, which no
# fast-corner session has, so the library is left to the reader.
write_sdc -digits 4 $out_file.raw
set text [read_text $out_file.raw]
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set stream [open $out_file w]
puts -nonewline $stream $text
close $stream
file delete $out_file.raw
stage_log "wrote $out_file ($count driving cells made corner-free)"
