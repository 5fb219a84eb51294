# Faulty pins for the tile check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

set mode [expr {[info exists ::env(PNR_SPOIL_MODE)] ? $::env(PNR_SPOIL_MODE) : ""}]
if {$mode ni {"" move}} {
  error "spoil: PNR_SPOIL_MODE is $mode, not move or empty"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $::env(PNR_DEF) "layout"]
set die [[block] getDieArea]

# Give a pin one rectangle in place of its shape
proc place_pin {bterm rect} {
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$rect
  $bpin setPlacementStatus PLACED
}

proc first_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

if {$mode eq ""} {
  # Find the signal pins on the west and north edges
  set west {}
  set north {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [first_box $bterm]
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
  set first_box [first_box $first]
  set second_box [first_box $second]
  set first_rect [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
  set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
  place_pin $first $second_rect
  place_pin $second $first_rect
  puts "spoil: [$first getName] and [$second getName] swapped on the west edge"

  # Move the first pin of the north edge straight down onto the south edge
  set bterm [lindex [lindex [lsort -integer -index 0 $north] 0] 1]
  set box [first_box $bterm]
  set height [expr {[$box yMax] - [$box yMin]}]
  place_pin $bterm [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]]
  puts "spoil: [$bterm getName] moved from the north edge to the south edge"
} else {
  # Group the signal pins by edge, with their span along it
  set edges {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [first_box $bterm]
    if {[$box xMin] == [$die xMin]} {
      dict lappend edges west [list [$box yMin] [$box yMax] $bterm]
    } elseif {[$box xMax] == [$die xMax]} {
      dict lappend edges east [list [$box yMin] [$box yMax] $bterm]
    } elseif {[$box yMin] == [$die yMin]} {
      dict lappend edges south [list [$box xMin] [$box xMax] $bterm]
    } elseif {[$box yMax] == [$die yMax]} {
      dict lappend edges north [list [$box xMin] [$box xMax] $bterm]
    }
  }

  # Pick the pin with the most room after a shift of 4 tracks
  # Only a pin between two neighbours is taken, and it must keep a track of
  # space to each, so it stays on its edge and in its place in the order.
  set tracks 4
  set best {}
  set best_room -1
  dict for {edge edge_pins} $edges {
    set edge_pins [lsort -integer -index 0 $edge_pins]
    for {set i 1} {$i < [llength $edge_pins] - 1} {incr i} {
      lassign [lindex $edge_pins $i] low high bterm
      set below [expr {$low - [lindex $edge_pins $i-1 1]}]
      set above [expr {[lindex $edge_pins $i+1 0] - $high}]
      set pitch [[[first_box $bterm] getTechLayer] getPitch]
      set shift [expr {$tracks * $pitch * ($above >= $below ? 1 : -1)}]
      set room [expr {min(max($above, $below) - abs($shift), min($above, $below) + abs($shift))}]
      if {$room >= $pitch && $room > $best_room} {
        set best [list $edge $bterm $shift $pitch]
        set best_room $room
      }
    }
  }
  if {![llength $best]} {
    error "spoil: no signal pin has room for a shift of $tracks tracks"
  }

  # Shift the pin along its edge
  lassign $best edge bterm shift pitch
  set box [first_box $bterm]
  set layer [$box getTechLayer]
  if {$edge in {west east}} {
    set axis yMin
    set from [$box yMin]
    set rect [list $layer [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
  } else {
    set axis xMin
    set from [$box xMin]
    set rect [list $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  }
  set name [$bterm getName]
  place_pin $bterm $rect
  puts [format "spoil: %s moved %+d DBU (%+.3f um, %d tracks of %s at %d DBU) along the %s edge,\
    %s from %d to %d, %d DBU to the nearer neighbour" $name $shift [microns $shift] $tracks \
    [$layer getName] $pitch $edge $axis $from [expr {$from + $shift}] $best_room]
}

write_def $::env(PNR_SPOILED_DEF)
