# Floorplan and scan targets

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../lib/pins.tcl

set stage $::env(PNR_CHECK_STAGE)
set def_file $::env(PNR_DEF)
set report_file $::env(PNR_CHECK_REPORT)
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

proc box_overlaps {box x0 y0 x1 y1} {
  expr {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 &&
        [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}
}

# Whether a routed wire has a point inside a box (microns)
proc wire_enters {wire x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[microns $x] > $x0 && [microns $x] < $x1 && [microns $y] > $y0 && [microns $y] < $y1} {
        return 1
      }
    }
  }
  return 0
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
set placed_stage [expr {$stage in {place final}}]
if {$placed_stage} {
  read_corner_libraries $place(setup_corner)
}
read_def [require_file $def_file "layout"]
puts "checking $stage targets on $def_file"

set die [[block] getDieArea]
set W [microns [$die dx]]
set H [microns [$die dy]]
set shapes [outline_polygons $W $H]
set notch_x [dict get $shapes notch_x]
set notch_y [dict get $shapes notch_y]
set tolerance 0.01

# Outline
set points {}
set corners [[[block] getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points [format %.3f [microns [$point getX]]] [format %.3f [microns [$point getY]]]
}
set found [lsort -unique [lmap {x y} $points {list $x $y}]]
set expected [lsort -unique [lmap {x y} [dict get $shapes die] {list [format %.3f $x] [format %.3f $y]}]]
set same [expr {$found eq $expected}]
result outline $same [format "die %.3f x %.3f um, notch from %.3f %.3f, aspect %.3f" \
  $W $H $notch_x $notch_y [expr {$W / $H}]]

# Utilization
set utilization [expr {100.0 * [instance_area] / [core_area]}]
if {$stage eq "floorplan"} {
  set passed [expr {abs($utilization - $floorplan(utilization)) <= $floorplan(utilization_tolerance)}]
  result utilization $passed [format "%.2f%% after the scan swap, target %.1f%% +- %.1f" \
    $utilization $floorplan(utilization) $floorplan(utilization_tolerance)]
} else {
  set passed [expr {$utilization <= $place(utilization_max)}]
  result utilization $passed [format "%.2f%% placed, at most %.1f%%" $utilization $place(utilization_max)]
}

# Notch
set notch_rows 0
foreach row [[block] getRows] {
  if {[box_overlaps [$row getBBox] $notch_x $notch_y $W $H]} {
    incr notch_rows
  }
}
set notch_cells 0
foreach inst [[block] getInsts] {
  if {[box_overlaps [$inst getBBox] $notch_x $notch_y $W $H]} {
    incr notch_cells
  }
}
set notch_wires 0
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[box_overlaps $wire $notch_x $notch_y $W $H]} {
        incr notch_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_enters $wire $notch_x $notch_y $W $H]} {
    incr notch_wires
  }
}
set notch_pins 0
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[microns [$box xMax]] >= $notch_x - $tolerance && [microns [$box yMax]] >= $notch_y - $tolerance} {
        incr notch_pins
      }
    }
  }
}
set blocked {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {abs([microns [$box xMin]] - $notch_x) < $tolerance && abs([microns [$box yMin]] - $notch_y) < $tolerance &&
      abs([microns [$box xMax]] - $W) < $tolerance && abs([microns [$box yMax]] - $H) < $tolerance} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked [lmap layer $layers(all) {expr {$layer in $blocked ? [continue] : $layer}}]
set placement_blocked 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box xMin]] - $notch_x) < $tolerance && abs([microns [$box yMin]] - $notch_y) < $tolerance} {
    set placement_blocked 1
  }
}
result notch [expr {$notch_rows + $notch_cells + $notch_wires + $notch_pins == 0 && $unblocked eq "" && $placement_blocked}] \
  "rows $notch_rows, cells $notch_cells, wires and grid $notch_wires, pins $notch_pins, unblocked layers {$unblocked}, placement blockage $placement_blocked"

# Pin sides
set misplaced {}
set wrong_layers {}
set checked 0
foreach row [read_pin_table $pins(table)] {
  lassign $row edge start end names
  set low [expr {min($start, $end)}]
  set high [expr {max($start, $end)}]
  foreach name $names {
    set bterm [[block] findBTerm $name]
    set bpins [$bterm getBPins]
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
      lappend misplaced [format "%s at %.2f %.2f" $name $cx $cy]
    }
    if {$layer ni $allowed} {
      lappend wrong_layers "$name on $layer"
    }
    incr checked
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$checked pins checked against the pin table, [llength $misplaced] off their edge or span: [lrange $misplaced 0 4]"
result pin_layers [expr {[llength $wrong_layers] == 0}] \
  "horizontal edges on $pins(hor_layers), vertical edges on $pins(ver_layers): [lrange $wrong_layers 0 4]"

# Macros
set macro_list [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad_orient {}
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
  if {$sx1 > $notch_x && $sy1 > $notch_y} {
    set clear 0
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
    set on_grid [expr {abs($right_edge / $site_width - round($right_edge / $site_width)) < 1e-3 &&
                       abs($top_edge / $row_height - round($top_edge / $row_height)) < 1e-3}]
    if {$left_halo < $macros(halo_sites) * $site_width - $tolerance ||
        $bottom_halo < $macros(halo_rows) * $row_height - $tolerance || !$on_grid} {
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
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $macro_list] macros, allowed $macros(orientations): $bad_orient"
result macro_channels [expr {[llength $bad_channel] == 0}] \
  "a $macros(min_channel) um channel free of macros at every pin edge: $bad_channel"
result macro_halos [expr {[llength $bad_halo] == 0}] \
  "halo at least $macros(halo_sites) sites and $macros(halo_rows) rows, outer edges on the grid, no rows inside: [lrange $bad_halo 0 3]"

# Macro signal pins on the tracks of their layer
set off_track {}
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
        lappend off_track "[plain_name [$inst getName]]/[$mterm getName]"
      }
    }
  }
}
result macro_pin_tracks [expr {[llength $off_track] == 0 && $pin_count > 0}] \
  "$pin_count macro signal pin shapes, [llength $off_track] off the tracks of their layer: [lrange $off_track 0 3]"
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
if {$stage eq "final"} {
  set decoder [odb::dbWireDecoder]
  set routed 0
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
result signal_layers [expr {[llength $bad_signal] == 0}] \
  "signal pins and wires on $layers(signal): [lrange $bad_signal 0 3]"

# Scan chains
if {$placed_stage} {
  read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
  set domain [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend domain [plain_name [get_full_name $cell]] [get_name $clock]
    }
  }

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

  set chain_faults {}
  set lengths [dict create]
  set stitched 0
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
        if {[regexp -- $pattern [plain_name [$end getName]]]} {
          lappend chain_faults "chain $chain starts or ends on synchronizer [plain_name [$end getName]]"
        }
      }
    }
    dict lappend lengths [lindex $clocks 0] [llength $flops]
    incr stitched [llength $flops]
    puts "chain $chain: [llength $flops] flops on [lindex $clocks 0]"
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
  result scan_chains [expr {[llength $chain_faults] == 0}] \
    "$stitched of $scan_flops scan flops in $scan(chains) chains ([join $spreads {, }]): [lrange $chain_faults 0 4]"
}

# Write the report
set stream [open $report_file w]
puts $stream "$stage targets on $def_file"
foreach line $results {
  puts $stream $line
}
puts $stream "[expr {[llength $results] - $failures}] of [llength $results] target checks passed"
close $stream
puts "[expr {[llength $results] - $failures}] of [llength $results] target checks passed"
if {$failures > 0} {
  exit 1
}
