# Faulty layout for the compact target check

set script_dir [file dirname [file normalize [info script]]]
# TARGETS_SETUP names another level's settings in the compact's tile
source [expr {[info exists ::env(TARGETS_SETUP)] ? $::env(TARGETS_SETUP) : "$script_dir/../primdist-compact/setup.tcl"}]
source $script_dir/../lib/layout.tcl

set spoil_stage [expr {[info exists ::env(PNR_SPOIL_STAGE)] ? $::env(PNR_SPOIL_STAGE) : "floorplan"}]
if {$spoil_stage ni {floorplan final}} {
  error "spoil: unknown stage '$spoil_stage', expected floorplan or final"
}
set faults_file $::env(PNR_SPOILED_FAULTS)
set planted {}

# List each fault with the check that must fail and a word of its line
proc plant {check word text} {
  lappend ::planted "$check $word"
  puts "spoil: $text"
  flush stdout
}

proc write_spoiled {} {
  write_def $::env(PNR_SPOILED_DEF)
  set stream [open $::faults_file w]
  puts $stream [join $::planted "\n"]
  close $stream
  puts "spoil: [llength $::planted] faults listed in $::faults_file"
}

# Give a pin one rectangle in place of its shape
proc place_pin {bterm rect} {
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$rect
  $bpin setPlacementStatus PLACED
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $::env(PNR_DEF) "layout"]

# Cut a scan chain between two flops and route the cut flop's output on M8
if {$spoil_stage eq "final"} {
  set cut ""
  foreach inst [[block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set drivers [lmap iterm [[$si getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] == 1 && [regexp $scan(flop_pattern) [[[lindex $drivers 0] getMaster] getName]]} {
      set cut $inst
      break
    }
  }
  if {$cut eq ""} {
    error "spoil: no scan flop fed straight from another"
  }
  $si disconnect
  plant scan_chains [plain_name [$cut getName]] "chain cut at [plain_name [$cut getName]]"

  set net [[$cut findITerm QN] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "spoil: the output of [plain_name [$cut getName]] has no routed net"
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
  lassign [$cut getLocation] x y
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + [dbu 2.0]}] $y
  $encoder end
  plant signal_layers [$net getName] "[$net getName] routed on M8"

  write_spoiled
  exit
}

# Turn one macro to R180 and move another off the track grid by one row
set macro_list [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macro_list] < 2} {
  error "spoil: [llength $macro_list] macros in the layout"
}
lassign $macro_list turned moved
$turned setPlacementStatus PLACED
$turned setOrient R180
plant macro_orientation [plain_name [$turned getName]] "[plain_name [$turned getName]] turned to R180"
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + [dbu $row_height]}]
plant macro_pin_tracks [plain_name [$moved getName]] "[plain_name [$moved getName]] moved up one row"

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

# Swap the two top pins of the west edge
# Each pin keeps its layer and size, so only the order changes.
lassign [lrange [lsort -integer -decreasing -index 0 $west] 0 1] first second
set first [lindex $first 1]
set second [lindex $second 1]
set first_box [lindex [[lindex [$first getBPins] 0] getBoxes] 0]
set second_box [lindex [[lindex [$second getBPins] 0] getBoxes] 0]
set first_rect [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
place_pin $first $second_rect
place_pin $second $first_rect
plant pin_order "west from place" "[$first getName] and [$second getName] swapped on the west edge"

# Move the first pin of the north edge straight down onto the south edge
set bterm [lindex [lindex [lsort -integer -index 0 $north] 0] 1]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
place_pin $bterm [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]]
plant pin_sides [$bterm getName] "[$bterm getName] moved from the north edge to the south edge"
plant pin_order "north from place" "the north edge lost [$bterm getName]"

write_spoiled
