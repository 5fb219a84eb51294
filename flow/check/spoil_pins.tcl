# Faulty pins for the tile check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $::env(PNR_DEF) "layout"]

# Find the signal pins on the west and north edges
set die [[block] getDieArea]
set west {}
set north {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] $bterm]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend north [list [$box xMin] $bterm]
  }
}
if {[llength $west] < 2 || [llength $north] < 1} {
  error "spoil: [llength $west] pins on the west edge and [llength $north] on the north edge"
}

# Swap the places of the two top pins on the west edge
# Each pin keeps its layer and size, so only the order changes.
lassign [lrange [lsort -integer -decreasing -index 0 $west] 0 1] first second
set first [lindex $first 1]
set second [lindex $second 1]
set first_box [lindex [[lindex [$first getBPins] 0] getBoxes] 0]
set second_box [lindex [[lindex [$second getBPins] 0] getBoxes] 0]
set first_rect [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]

# Give a pin one rectangle in place of its shape
proc place_pin {bterm rect} {
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$rect
  $bpin setPlacementStatus PLACED
}

place_pin $first $second_rect
place_pin $second $first_rect
puts "spoil: [$first getName] and [$second getName] swapped on the west edge"

# Move the first pin of the north edge straight down onto the south edge
set bterm [lindex [lindex [lsort -integer -index 0 $north] 0] 1]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
place_pin $bterm [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]]
puts "spoil: [$bterm getName] moved from the north edge to the south edge"

write_def $::env(PNR_SPOILED_DEF)
