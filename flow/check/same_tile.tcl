# Same tile as the base

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

set def_file $::env(PNR_DEF)
set base_file $::env(PNR_BASE_DEF)
set report_file $::env(PNR_CHECK_REPORT)
set failures 0
set results {}

proc result {name passed text} {
  global failures results
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-12s %s" $word $name $text]
  lappend results $line
  puts $line
  flush stdout
}

# List the die's corners in DBU, counter-clockwise from the lowest left one,
# without the closing repeat of the first
proc die_points {} {
  set corners [[[block] getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set area 0
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    incr area [expr {[lindex $first 0] * [lindex $second 1] - [lindex $second 0] * [lindex $first 1]}]
  }
  if {$area < 0} {
    set points [lreverse $points]
  }
  set start [lsearch -exact $points [lindex [lsort -integer -index 1 [lsort -integer -index 0 $points]] 0]]
  return [concat [lrange $points $start end] [lrange $points 0 [expr {$start - 1}]]]
}

# Name each side of the die: the bounding box's sides by compass, the
# others as the notch's
proc die_sides {points} {
  set die [[block] getDieArea]
  set sides {}
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {$x0 == $x1} {
      set name [expr {$x0 == [$die xMin] ? "west" : $x0 == [$die xMax] ? "east" : "notch_vertical"}]
    } else {
      set name [expr {$y0 == [$die yMin] ? "south" : $y0 == [$die yMax] ? "north" : "notch_horizontal"}]
    }
    lappend sides [list $name $x0 $y0 $x1 $y1]
  }
  return $sides
}

# Find the side that a pin shape lies on, and its place along that side
proc pin_side {box sides} {
  foreach side $sides {
    lassign $side name x0 y0 x1 y1
    if {$x0 == $x1} {
      set touches [expr {[$box xMin] == $x0 || [$box xMax] == $x0}]
      set within [expr {[$box yMin] >= min($y0, $y1) && [$box yMax] <= max($y0, $y1)}]
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set touches [expr {[$box yMin] == $y0 || [$box yMax] == $y0}]
      set within [expr {[$box xMin] >= min($x0, $x1) && [$box xMax] <= max($x0, $x1)}]
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$touches && $within} {
      return [list $name $along]
    }
  }
  return {none 0}
}

# List the shapes of a pin as layer and rectangle in DBU
proc shapes_of {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Collect the outline, core and pins of the loaded layout
proc tile_of {} {
  set points [die_points]
  set sides [die_sides $points]
  set core [[block] getCoreArea]
  set names {}
  set sides_of {}
  set placed {}
  set places {}
  set supplies {}
  foreach bterm [[block] getBTerms] {
    lappend names [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict lappend supplies [[$bterm getNet] getName] {*}[shapes_of $bterm]
      continue
    }
    dict set places [$bterm getName] [shapes_of $bterm]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      dict set sides_of [$bterm getName] unplaced
      continue
    }
    lassign [pin_side [lindex [[lindex $bpins 0] getBoxes] 0] $sides] side along
    dict set sides_of [$bterm getName] $side
    dict lappend placed $side [list $along [$bterm getName]]
  }
  set order {}
  dict for {side pins} $placed {
    dict set order $side [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
  }
  return [dict create points $points core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    names [lsort $names] sides $sides_of order $order places $places \
    supplies [dict map {net shapes} $supplies {lsort $shapes}]]
}

proc shape_text {shapes} {
  if {$shapes eq "absent"} {
    return absent
  }
  if {![llength $shapes]} {
    return unplaced
  }
  return [join [lmap shape $shapes {join $shape " "}] "; "]
}

proc micron_list {values} {
  return [lmap value $values {format %.3f [microns $value]}]
}

# Read the views once, then each layout in turn
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
require_file $base_file "base layout"
puts "reading $def_file"
read_def [require_file $def_file "layout"]
set tile [tile_of]
odb::dbChip_destroy [[ord::get_db] getChip]
puts "reading $base_file"
read_def $base_file
set base [tile_of]
puts "comparing the tile of $def_file with $base_file"

# Compare the outline
set found [lmap point [dict get $tile points] {micron_list $point}]
set expected [lmap point [dict get $base points] {micron_list $point}]
result outline [expr {$found eq $expected}] \
  "[llength $found] corners {[join [lrange $found 0 5] {, }]}, base [llength $expected] corners {[join [lrange $expected 0 5] {, }]}"

# Compare the core
set found [micron_list [dict get $tile core]]
set expected [micron_list [dict get $base core]]
result core_area [expr {$found eq $expected}] "core {$found} um, base {$expected} um"

# Compare the pin names
set names [dict get $tile names]
set base_names [dict get $base names]
set missing [lmap name $base_names {expr {$name in $names ? [continue] : $name}}]
set extra [lmap name $names {expr {$name in $base_names ? [continue] : $name}}]
result pin_names [expr {[llength $names] > 0 && ![llength $missing] && ![llength $extra]}] \
  "[llength $names] pins, base [llength $base_names], missing [llength $missing] {[lrange $missing 0 4]}, extra [llength $extra] {[lrange $extra 0 4]}"

# Compare each pin's edge
set moved {}
set checked 0
dict for {name side} [dict get $tile sides] {
  set base_side [expr {[dict exists $base sides $name] ? [dict get $base sides $name] : "absent"}]
  if {$side ne $base_side || $side in {none unplaced}} {
    lappend moved "$name on $side, base on $base_side"
  }
  incr checked
}
result pin_edges [expr {$checked > 0 && ![llength $moved]}] \
  "$checked signal pins, [llength $moved] on another edge or on none: [lrange $moved 0 4]"

# Compare the order along each edge
set differing {}
set counts {}
set order [dict get $tile order]
set base_order [dict get $base order]
foreach side [lsort -unique [concat [dict keys $order] [dict keys $base_order]]] {
  set side_pins [expr {[dict exists $order $side] ? [dict get $order $side] : {}}]
  set base_pins [expr {[dict exists $base_order $side] ? [dict get $base_order $side] : {}}]
  lappend counts "$side [llength $side_pins]"
  if {$side_pins ne $base_pins} {
    set index 0
    while {[lindex $side_pins $index] eq [lindex $base_pins $index]} {
      incr index
    }
    lappend differing [format "%s from place %d (%s, base %s)" $side [expr {$index + 1}] \
      [lindex $side_pins $index] [lindex $base_pins $index]]
  }
}
result pin_order [expr {[llength $counts] > 0 && ![llength $differing]}] \
  "pins by edge {[join $counts {, }]}, [llength $differing] edges in another order: [join $differing {; }]"

# Compare each pin's layer and rectangle
# Every shape of the pin is compared, so a second shape added to a pin
# fails as well as a moved one.
set places [dict get $tile places]
set base_places [dict get $base places]
set misplaced {}
set layer_use {}
set checked 0
foreach name [lsort -unique [concat [dict keys $places] [dict keys $base_places]]] {
  set shapes [expr {[dict exists $places $name] ? [dict get $places $name] : "absent"}]
  set base_shapes [expr {[dict exists $base_places $name] ? [dict get $base_places $name] : "absent"}]
  if {$shapes ne $base_shapes || ![llength $shapes]} {
    lappend misplaced "$name at {[shape_text $shapes]}, base {[shape_text $base_shapes]}"
  }
  if {$shapes ne "absent" && [llength $shapes]} {
    dict incr layer_use [lindex $shapes 0 0]
  }
  incr checked
}
set layer_counts [lmap layer [lsort [dict keys $layer_use]] {format "%s %d" $layer [dict get $layer_use $layer]}]
result pin_places [expr {$checked > 0 && ![llength $misplaced]}] \
  "$checked signal pins on layers {[join $layer_counts {, }]}, [llength $misplaced] in another place, layer or size: [join [lrange $misplaced 0 4] {; }]"

# Compare the supply pins
set supplies [dict get $tile supplies]
set base_supplies [dict get $base supplies]
set nets [lsort -unique [concat [dict keys $supplies] [dict keys $base_supplies]]]
set shape_count [llength [concat {*}[dict values $supplies] {*}[dict values $base_supplies]]]
if {$shape_count == 0} {
  result supply_pins 1 \
    "supply nets {$nets} have no pin shapes in either layout, so the bumps are held by the bump map alone"
} else {
  set counts {}
  set differing {}
  foreach net $nets {
    set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
    set base_shapes [expr {[dict exists $base_supplies $net] ? [dict get $base_supplies $net] : {}}]
    lappend counts "$net [llength $shapes], base [llength $base_shapes]"
    set extra [lmap shape $shapes {expr {$shape in $base_shapes ? [continue] : $shape}}]
    set missing [lmap shape $base_shapes {expr {$shape in $shapes ? [continue] : $shape}}]
    if {[llength $extra] || [llength $missing]} {
      set text "$net [llength $extra] not in the base, [llength $missing] of the base missing"
      if {[llength $extra]} {
        append text ", first found {[shape_text [lrange $extra 0 0]]}"
      }
      if {[llength $missing]} {
        append text ", first missing {[shape_text [lrange $missing 0 0]]}"
      }
      lappend differing $text
    }
  }
  result supply_pins [expr {![llength $differing]}] \
    "pin shapes by net {[join $counts {; }]}, [llength $differing] nets differ: [join $differing {; }]"
}

# Write the report
set stream [open $report_file w]
puts $stream "tile of $def_file against $base_file"
foreach line $results {
  puts $stream $line
}
puts $stream "[expr {[llength $results] - $failures}] of [llength $results] tile checks passed"
close $stream
puts "[expr {[llength $results] - $failures}] of [llength $results] tile checks passed"
if {$failures > 0} {
  exit 1
}
