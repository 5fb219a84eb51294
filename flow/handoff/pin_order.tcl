# Hand-off pin order

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
# Take a derivative's own outline where the hand-off names one
if {[info exists ::env(HANDOFF_OUTLINE)] && $::env(HANDOFF_OUTLINE) ne ""} {
  source [require_file $::env(HANDOFF_OUTLINE) "outline procedures"]
}

set def_file [require_file $::env(HANDOFF_DEF) "final DEF"]
set out_file $::env(HANDOFF_PINS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file
stage_log "read $def_file"

# Find the edge of each signal pin from its shape
# West runs north to south, east south to north, north and south west to
# east, as in the floorplan's pin table.
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set shapes [outline_polygons $width $height]
set notch_x [dict get $shapes notch_x]
set notch_y [dict get $shapes notch_y]
set rows {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin [$bterm getName] has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == 0} {
    set edge west
    set key [expr {-$y}]
  } elseif {[$box xMax] == [$die xMax] && $y < $notch_y} {
    set edge east
    set key $y
  } elseif {[$box yMax] == [$die yMax] && $x < $notch_x} {
    set edge north
    set key $x
  } elseif {[$box yMin] == 0} {
    set edge south
    set key $x
  } else {
    error "pin [$bterm getName] at $x $y lies on no edge of the block"
  }
  lappend rows [list $edge $key [$bterm getName] $layer $x $y]
}

# Write one line a pin, numbered along each edge
set stream [open $out_file w]
puts $stream [format "# %s pin order, die %.3f by %.3f um, notch from x %.3f y %.3f" \
  $design $width $height $notch_x $notch_y]
puts $stream "# edge order pin layer x_um y_um"
set count 0
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer x y
    puts $stream [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer $x $y]
    incr count
  }
}
close $stream
stage_log "wrote $count pins to $out_file"
