# Compact floorplan and scan targets

set script_dir [file dirname [file normalize [info script]]]
# TARGETS_SETUP names another level's settings in the compact's tile
source [expr {[info exists ::env(TARGETS_SETUP)] ? $::env(TARGETS_SETUP) : "$script_dir/../primdist-compact/setup.tcl"}]
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../lib/pins.tcl

set stage $::env(PNR_CHECK_STAGE)
if {$stage ni {floorplan place final}} {
  error "unknown check stage '$stage', expected floorplan, place or final"
}
set def_file $::env(PNR_DEF)
set report_file $::env(PNR_CHECK_REPORT)
set placed_stage [expr {$stage in {place final}}]
if {$placed_stage} {
  set chains_file [require_file $::env(SCAN_CHAINS) "scan chain list"]
}
set failures 0
set results {}

proc result {name passed text} {
  global failures results
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-22s %s" $word $name $text]
  lappend results $line
  puts $line
  flush stdout
}

proc note {name text} {
  global results
  set line [format "%-4s %-22s %s" NOTE $name $text]
  lappend results $line
  puts $line
  flush stdout
}

proc box_overlaps {box x0 y0 x1 y1} {
  expr {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 &&
        [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}
}

proc on_grid {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
if {$placed_stage} {
  read_corner_libraries $place(setup_corner)
}
read_def [require_file $def_file "layout"]
puts "checking $stage targets of the compact derivative on $def_file"

set die [[block] getDieArea]
set W [microns [$die dx]]
set H [microns [$die dy]]
set shapes [outline_polygons $W $H]
set tolerance 0.01

# Outline
set points {}
set corners [[[block] getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points [list [format %.3f [microns [$point getX]]] [format %.3f [microns [$point getY]]]]
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set found [lsort -unique $points]
set expected [lsort -unique [lmap {x y} [dict get $shapes die] {list [format %.3f $x] [format %.3f $y]}]]
set core [[block] getCoreArea]
set core_found [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [microns $value]}]
set core_expected [lmap value [lrange [dict get $shapes core] 0 1] {format %.3f $value}]
lappend core_expected {*}[lmap value [lrange [dict get $shapes core] 4 5] {format %.3f $value}]
set passed [expr {[llength $points] == 4 && $found eq $expected && $core_found eq $core_expected &&
                  [$die xMin] == 0 && [$die yMin] == 0}]
result outline $passed [format "%d corners {%s}, a rectangle of %.3f x %.3f um from the origin, core {%s}, margin %.3f um" \
  [llength $points] [join [lrange $points 0 5] {, }] $W $H $core_found $floorplan(core_margin)]

# Outline grid, aspect and die area
set passed [expr {[on_grid $W $floorplan(grid_x)] && [on_grid $H $floorplan(grid_y)]}]
result outline_grid $passed [format "W %.3f um is %.3f steps of %.3f, H %.3f um is %.3f steps of %.3f" \
  $W [expr {$W / $floorplan(grid_x)}] $floorplan(grid_x) $H [expr {$H / $floorplan(grid_y)}] $floorplan(grid_y)]
set aspect [expr {$W / $H}]
result aspect [expr {$aspect >= $floorplan(aspect_min) - 1e-9 && $aspect <= $floorplan(aspect_max) + 1e-9}] \
  [format "W / H %.3f, allowed %.2f to %.2f" $aspect $floorplan(aspect_min) $floorplan(aspect_max)]
set die_area [expr {$W * $H}]
result die_area [expr {$die_area <= $floorplan(die_max) + 1e-6}] \
  [format "%.1f um2, at most %.1f um2" $die_area $floorplan(die_max)]

# Utilization
# Cells, taps and macros over the core, as the flow's utilization report
# counts them. The limit is on the starting utilization, so the later
# stages give the figure as a note.
set utilization [expr {100.0 * [instance_area] / [core_area]}]
if {[info exists ::env(TARGETS_UTILIZATION_MAX)]} {
  set floorplan(utilization_max) $::env(TARGETS_UTILIZATION_MAX)
}
if {$stage eq "floorplan" && [info exists floorplan(utilization_max)]} {
  result utilization [expr {$utilization <= $floorplan(utilization_max) + 1e-9}] \
    [format "%.2f%% after the scan swap with spares and taps, at most %.1f%%" $utilization $floorplan(utilization_max)]
} elseif {$stage eq "floorplan"} {
  set low [expr {$floorplan(utilization) - $floorplan(utilization_tolerance)}]
  set passed [expr {$utilization >= $low - 1e-9 && $utilization <= $floorplan(utilization) + 1e-9}]
  result utilization $passed [format "%.2f%% after the scan swap with spares and taps, allowed %.1f%% to %.1f%%" \
    $utilization $low $floorplan(utilization)]
} else {
  note utilization [format "%.2f%% at the %s stage, not held to a limit here" $utilization $stage]
}

# Pin edges and spans
set pin_rows [read_pin_table $pins(table)]
set misplaced {}
set wrong_layers {}
set checked 0
foreach row $pin_rows {
  lassign $row edge start end names
  set low [expr {min($start, $end)}]
  set high [expr {max($start, $end)}]
  foreach name $names {
    set bpins [[[block] findBTerm $name] getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set cx [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set cy [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    switch $edge {
      west  { set on_edge [expr {[microns [$box xMin]] < $tolerance}]; set along [expr {$cy / $H}]; set allowed $pins(hor_layers) }
      east  { set on_edge [expr {[microns [$box xMax]] > $W - $tolerance}]; set along [expr {$cy / $H}]; set allowed $pins(hor_layers) }
      north { set on_edge [expr {[microns [$box yMax]] > $H - $tolerance}]; set along [expr {$cx / $W}]; set allowed $pins(ver_layers) }
      south { set on_edge [expr {[microns [$box yMin]] < $tolerance}]; set along [expr {$cx / $W}]; set allowed $pins(ver_layers) }
    }
    if {!$on_edge || $along < $low - 0.005 || $along > $high + 0.005} {
      lappend misplaced [format "%s (%s) at %.2f %.2f" $name $edge $cx $cy]
    }
    if {$layer ni $allowed} {
      lappend wrong_layers "$name on $layer"
    }
    incr checked
  }
}
result pin_sides [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked pins checked against the pin table, [llength $misplaced] off their edge or span: [lrange $misplaced 0 4]"
result pin_layers [expr {$checked > 0 && [llength $wrong_layers] == 0}] \
  "west and east on $pins(hor_layers), north and south on $pins(ver_layers): [lrange $wrong_layers 0 4]"

# Pin order along each edge
# West runs north to south, east south to north, north and south west to
# east, and the table's rows follow one another in that direction.
set table_order [dict create west {} east {} north {} south {}]
foreach row $pin_rows {
  lassign $row edge start end names
  dict lappend table_order $edge {*}$names
}
set placed_pins [dict create west {} east {} north {} south {}]
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set cx [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set cy [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {[microns [$box xMin]] < $tolerance} {
    dict lappend placed_pins west [list [expr {-$cy}] [$bterm getName]]
  } elseif {[microns [$box xMax]] > $W - $tolerance} {
    dict lappend placed_pins east [list $cy [$bterm getName]]
  } elseif {[microns [$box yMax]] > $H - $tolerance} {
    dict lappend placed_pins north [list $cx [$bterm getName]]
  } elseif {[microns [$box yMin]] < $tolerance} {
    dict lappend placed_pins south [list $cx [$bterm getName]]
  }
}
set differing {}
set counts {}
foreach edge {west north east south} {
  set order [lmap pin [lsort -real -index 0 [dict get $placed_pins $edge]] {lindex $pin 1}]
  set wanted [dict get $table_order $edge]
  lappend counts "$edge [llength $order]"
  if {$order ne $wanted} {
    set index 0
    while {[lindex $order $index] eq [lindex $wanted $index]} {
      incr index
    }
    lappend differing [format "%s from place %d (%s, table %s)" $edge [expr {$index + 1}] \
      [lindex $order $index] [lindex $wanted $index]]
  }
}
result pin_order [expr {$checked > 0 && [llength $differing] == 0}] \
  "pins by edge {[join $counts {, }]}, [llength $differing] edges out of the table's order: [join $differing {; }]"

# Macros
set macro_list [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad_orient {}
set bad_edge {}
set bad_channel {}
set bad_halo {}
set bad_facing {}
foreach inst $macro_list {
  set name [plain_name [$inst getName]]
  set orient [$inst getOrient]
  if {$orient ni $macros(orientations)} {
    lappend bad_orient "$name $orient"
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]

  # Compare the orientation with the settings and find the pin edge
  set wanted ""
  foreach entry $macros(places) {
    if {[regexp -- [lindex $entry 0] $name]} {
      set wanted [lindex $entry 1]
    }
  }
  set west_pins 0
  set east_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([microns [$pin_box xMin]] + [microns [$pin_box xMax]]) / 2}]
    if {$centre - $x0 < $x1 - $centre} {
      incr west_pins
    } else {
      incr east_pins
    }
  }
  set facing [expr {$west_pins && !$east_pins ? "west" : $east_pins && !$west_pins ? "east" : "mixed"}]
  set wanted_facing [dict get {R0 west MY east} $orient]
  if {$orient ne $wanted || $facing ne $wanted_facing} {
    lappend bad_edge "$name $orient pins $facing, settings [expr {$wanted eq "" ? "none" : $wanted}]"
  }

  # Keep the channel at the pin edge free of other macros and inside the core
  if {$orient eq "R0"} {
    set strip [list [expr {$x0 - $macros(min_channel)}] $y0 $x0 $y1]
  } else {
    set strip [list $x1 $y0 [expr {$x1 + $macros(min_channel)}] $y1]
  }
  lassign $strip sx0 sy0 sx1 sy1
  set clear [expr {$sx0 >= $floorplan(core_margin) - $tolerance && $sx1 <= $W - $floorplan(core_margin) + $tolerance}]
  foreach other $macro_list {
    if {$other ne $inst && [box_overlaps [$other getBBox] $sx0 $sy0 $sx1 $sy1]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend bad_channel $name
  }

  # Check the halo against the settings and the site and row grid
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend bad_halo "$name none"
  } else {
    set left_halo [microns [$halo xMin]]
    set bottom_halo [microns [$halo yMin]]
    set right_edge [expr {$x1 + [microns [$halo xMax]] - $floorplan(core_margin)}]
    set top_edge [expr {$y1 + [microns [$halo yMax]] - $floorplan(core_margin)}]
    set halo_on_grid [expr {abs($right_edge / $site_width - round($right_edge / $site_width)) < 1e-3 &&
                            abs($top_edge / $row_height - round($top_edge / $row_height)) < 1e-3}]
    if {$left_halo < $macros(halo_sites) * $site_width - $tolerance ||
        $bottom_halo < $macros(halo_rows) * $row_height - $tolerance || !$halo_on_grid} {
      lappend bad_halo "$name [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
    }
    set hx0 [expr {$x0 - $left_halo}]
    set hy0 [expr {$y0 - $bottom_halo}]
    set hx1 [expr {$x1 + [microns [$halo xMax]]}]
    set hy1 [expr {$y1 + [microns [$halo yMax]]}]
    foreach row [[block] getRows] {
      if {[box_overlaps [$row getBBox] [expr {$hx0 + $tolerance}] [expr {$hy0 + $tolerance}] \
             [expr {$hx1 - $tolerance}] [expr {$hy1 - $tolerance}]]} {
        lappend bad_halo "$name row [$row getName] in the halo"
        break
      }
    }
  }

  # Placed logic on the macro's signal nets must lie on the pin side
  if {$placed_stage} {
    set pin_side 0
    set far_side 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        set cx [microns [lindex [$cell getLocation] 0]]
        if {($orient eq "R0" && $cx < $x0) || ($orient eq "MY" && $cx > $x1)} {
          incr pin_side
        } else {
          incr far_side
        }
      }
    }
    if {$pin_side <= $far_side} {
      lappend bad_facing "$name $pin_side on the pin side, $far_side behind"
    }
  }
}
result macro_orientation [expr {[llength $macro_list] > 0 && [llength $bad_orient] == 0}] \
  "[llength $macro_list] macros, allowed $macros(orientations): $bad_orient"
result macro_pin_edge [expr {[llength $macro_list] > 0 && [llength $bad_edge] == 0}] \
  "orientation as the settings place each macro, R0 with its pins west and MY east: [lrange $bad_edge 0 3]"
result macro_channels [expr {[llength $bad_channel] == 0}] \
  "a $macros(min_channel) um channel inside the core and free of macros at every pin edge: $bad_channel"
result macro_halos [expr {[llength $bad_halo] == 0}] \
  "halo at least $macros(halo_sites) sites and $macros(halo_rows) rows, outer edges on the grid, no rows inside: [lrange $bad_halo 0 3]"

# Macro signal pins on the tracks of their layer
set off_track [dict create]
set pin_count 0
foreach inst $macro_list {
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set mirror_x [expr {[$inst getOrient] in {MY R180}}]
  set mirror_y [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
      set layer [$box getTechLayer]
      set tracks [[block] findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {$origin_x + ($mirror_x ? $width - $x : $x)}]
      set y [expr {$origin_y + ($mirror_y ? $height - $y : $y)}]
      incr pin_count
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre $y
        set patterns [lmap i [lsearch -all [lrepeat [$tracks getNumGridPatternsY] x] x] {$tracks getGridPatternY $i}]
      } else {
        set centre $x
        set patterns [lmap i [lsearch -all [lrepeat [$tracks getNumGridPatternsX] x] x] {$tracks getGridPatternX $i}]
      }
      set on_track 0
      foreach pattern $patterns {
        lassign $pattern origin count step
        if {($centre - $origin) % $step == 0 && $centre >= $origin && $centre < $origin + $count * $step} {
          set on_track 1
        }
      }
      if {!$on_track} {
        dict incr off_track [plain_name [$inst getName]]
      }
    }
  }
}
set off_text [lmap {name count} $off_track {format "%s (%d shapes)" $name $count}]
result macro_pin_tracks [expr {[dict size $off_track] == 0 && $pin_count > 0}] \
  "$pin_count macro signal pin shapes, [dict size $off_track] macros with shapes off the tracks of their layer: [join $off_text {, }]"
if {$placed_stage} {
  result macro_facing [expr {[llength $bad_facing] == 0}] \
    "logic on the macros' signal nets lies on their pin side: [lrange $bad_facing 0 3]"
}

# Routing layers
set layer_level [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_level [$layer getName] [$layer getRoutingLevel]
  }
}
set signal_top [dict get $layer_level $layers(signal_max)]
set bad_supply {}
set bad_signal {}
foreach net [[block] getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set shape [$wire getWireShapeType]
      if {$supply && $shape eq "STRIPE" && $layer ni $layers(supply)} {
        lappend bad_supply "[$net getName] strap on $layer"
      }
      if {$supply && $shape eq "FOLLOWPIN" && $layer ni {M1 M2}} {
        lappend bad_supply "[$net getName] rail on $layer"
      }
      if {$supply && [dict get $layer_level $layer] > [dict get $layer_level [lindex $layers(supply) end]]} {
        lappend bad_supply "[$net getName] above the top supply layer on $layer"
      }
      if {!$supply && [dict get $layer_level $layer] > $signal_top} {
        lappend bad_signal "[$net getName] on $layer"
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[dict get $layer_level [[$box getTechLayer] getName]] > $signal_top} {
        lappend bad_signal "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Routed signal wires
set routed 0
if {$stage eq "final"} {
  set decoder [odb::dbWireDecoder]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    $decoder begin $wire
    set above {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top} {
        set above [$layer getName]
      }
    }
    if {$above ne ""} {
      lappend bad_signal "[$net getName] routed on $above"
    }
  }
  if {$routed == 0} {
    lappend bad_signal "no routed signal net"
  }
}
result supply_layers [expr {[llength $bad_supply] == 0}] \
  "rails on M1 and M2, straps on $layers(supply): [lrange $bad_supply 0 3]"
set routed_text [expr {$stage eq "final" ? "$routed routed signal nets" : "no routing at this stage"}]
result signal_layers [expr {[llength $bad_signal] == 0}] \
  "signal pins and wires on $layers(signal), $routed_text: [lrange $bad_signal 0 3]"

# Follow a net through buffers and inverters to the scan inputs it feeds
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::scan(flop_pattern) [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc reaches_port {net port} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Scan chains
if {$placed_stage} {
  read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
  set domain [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend domain [plain_name [get_full_name $cell]] [get_name $clock]
    }
  }

  # Read the chain list that the stitch wrote
  set listed [dict create]
  set lines [split [string trimright [read_text $chains_file] "\n"] "\n"]
  if {[lindex $lines 0] ne [join {chain position clock instance} "\t"]} {
    error "scan chain list $chains_file: unexpected header '[lindex $lines 0]'"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields chain position chain_clock name
    if {[llength $fields] != 4 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
      error "scan chain list $chains_file: cannot parse '$line'"
    }
    dict lappend listed $chain [list $position $name $chain_clock]
  }
  puts "read [expr {[llength $lines] - 1}] flops in [dict size $listed] chains from $chains_file"

  set chain_faults {}
  set lengths [dict create]
  set stitched 0
  set wanted_chains [lsearch -all [lrepeat $scan(chains) x] x]
  if {[lsort -integer [dict keys $listed]] ne $wanted_chains} {
    lappend chain_faults "the chain list holds chains {[lsort -integer [dict keys $listed]]}, not 0 to [expr {$scan(chains) - 1}]"
  }
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in_port [[block] findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_faults "chain $chain has no scan_in"
      continue
    }
    set flops {}
    set sinks [scan_sinks [$in_port getNet]]
    while {[llength $sinks] == 1} {
      set flop [lindex $sinks 0]
      if {[lsearch -exact $flops $flop] >= 0} {
        lappend chain_faults "chain $chain loops at [plain_name [$flop getName]]"
        break
      }
      lappend flops $flop
      set out "NULL"
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set out [$iterm getNet]
        }
      }
      if {$out eq "NULL"} {
        break
      }
      set sinks [scan_sinks $out]
    }
    if {[llength $sinks] > 1} {
      lappend chain_faults "chain $chain forks after [llength $flops] flops"
      continue
    }
    if {[llength $flops] == 0} {
      lappend chain_faults "chain $chain reaches no scan flop"
      continue
    }
    set last_out "NULL"
    foreach iterm [[lindex $flops end] getITerms] {
      if {[$iterm isOutputSignal]} {
        set last_out [$iterm getNet]
      }
    }
    if {$last_out eq "NULL" || ![reaches_port $last_out "scan_out\[$chain\]"]} {
      lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    set clocks {}
    foreach flop $flops {
      set name [plain_name [$flop getName]]
      set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
    }
    if {[llength $clocks] != 1 || $clocks eq "none"} {
      lappend chain_faults "chain $chain spans clocks {$clocks}"
    }
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
      foreach pattern $scan(synchronizers) {
        if {[regexp -- $pattern [plain_name [$end getName]]] } {
          lappend chain_faults "chain $chain starts or ends on synchronizer [plain_name [$end getName]]"
        }
      }
    }

    # Compare the traced chain with the list
    set entries [expr {[dict exists $listed $chain] ? [lsort -integer -index 0 [dict get $listed $chain]] : {}}]
    set positions [lmap entry $entries {lindex $entry 0}]
    set names [lmap entry $entries {lindex $entry 1}]
    set traced [lmap flop $flops {plain_name [$flop getName]}]
    if {$positions ne [lsearch -all [lrepeat [llength $entries] x] x]} {
      lappend chain_faults "chain $chain has gaps in its listed positions"
    } elseif {$traced ne $names} {
      set index 0
      while {[lindex $traced $index] eq [lindex $names $index]} {
        incr index
      }
      set traced_name [expr {$index < [llength $traced] ? [lindex $traced $index] : "the chain's end"}]
      set listed_name [expr {$index < [llength $names] ? [lindex $names $index] : "the list's end"}]
      lappend chain_faults "chain $chain leaves its list at position $index (traced $traced_name, listed $listed_name)"
    }
    set listed_clocks [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    if {$listed_clocks ne [list [lindex $clocks 0]]} {
      lappend chain_faults "chain $chain is listed on {$listed_clocks}, traced on {$clocks}"
    }

    dict lappend lengths [lindex $clocks 0] [llength $flops]
    incr stitched [llength $flops]
    puts "chain $chain: [llength $flops] flops on [lindex $clocks 0], [llength $names] listed"
  }
  set spreads {}
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    lappend spreads "$clock [llength $counts] chains [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
    if {$spread > $scan(length_spread)} {
      lappend chain_faults "chains on $clock differ by $spread flops"
    }
  }
  set scan_flops 0
  foreach inst [[block] getInsts] {
    if {[regexp $scan(flop_pattern) [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$stitched != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $stitched}] scan flops on no chain"
  }
  result scan_chains [expr {$stitched > 0 && [llength $chain_faults] == 0}] \
    "$stitched of $scan_flops scan flops in $scan(chains) chains ([join $spreads {, }]), as listed in $chains_file: [lrange $chain_faults 0 4]"
}

# Write the report
set stream [open $report_file w]
puts $stream "$stage targets of the compact derivative on $def_file"
foreach line $results {
  puts $stream $line
}
set checks [llength [lsearch -all -regexp $results {^(PASS|FAIL) }]]
puts $stream "[expr {$checks - $failures}] of $checks target checks passed"
close $stream
puts "[expr {$checks - $failures}] of $checks target checks passed"
if {$failures > 0} {
  exit 1
}
