# Hand-off LEF abstract

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
# Take a derivative's own outline where the hand-off names one
if {[info exists ::env(HANDOFF_OUTLINE)] && $::env(HANDOFF_OUTLINE) ne ""} {
  source [require_file $::env(HANDOFF_OUTLINE) "outline procedures"]
}
set_thread_count $threads

set db_file [require_file $::env(HANDOFF_DB) "final database"]
set out_file $::env(HANDOFF_LEF)

read_db $db_file
stage_log "read $db_file"

# Write the pins and a first set of obstructions
write_abstract_lef -bloat_occupied_layers $out_file.raw
set text [read_text $out_file.raw]

# Block the signal layers and M8 over the L only
# The writer blocks every layer over the bounding box, which would close the
# notch to the tile that sits in it. Only M9 carries the supply pins, so it
# stays open between them for the bump connections.
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set shapes [outline_polygons $width $height]
set notch_x [dict get $shapes notch_x]
set notch_y [dict get $shapes notch_y]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n"
  append obstructions [format "      RECT 0 0 %.3f %.3f ;\n" $width $notch_y]
  if {$notch_y < $height} {
    append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $notch_y $notch_x $height]
  }
}
append obstructions "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
  error "no obstruction section in $out_file.raw"
}

set stream [open $out_file w]
puts -nonewline $stream $text
close $stream
file delete $out_file.raw
stage_log "wrote $out_file with obstructions on M1 to M8 over the L"
