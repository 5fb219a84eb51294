# Supply bump map

# Collect the M9 straps of each supply net
set straps [dict create VDD {} VSS {}]
foreach net [[block] getNets] {
  set name [$net getName]
  if {![dict exists $straps $name]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bumps(layer)} {
        continue
      }
      dict lappend straps $name [list [microns [$wire xMin]] [microns [$wire yMin]] \
        [microns [$wire xMax]] [microns [$wire yMax]]]
    }
  }
}

# Core edges of the bump area
set keep [expr {$bumps(pad) / 4}]
set band_top [expr {$notch_y - $bottom}]
set core_notch_x [expr {$notch_x - $left}]
set east_x [expr {$bumps(east_x) * $W}]
set half [expr {$bumps(pad) / 2}]
set pitch $grid(m9_pitch)
set first_strap [expr {$left + $grid(m9_offset)}]

proc inside_core {x y} {
  if {$x < $::left + $::keep || $x > $::right - $::keep || $y < $::bottom + $::keep || $y > $::top - $::keep} {
    return 0
  }
  if {$x > $::core_notch_x - $::keep && $y > $::band_top - $::keep} {
    return 0
  }
  return 1
}

proc right_edge {y} {
  return [expr {$y > $::band_top - $::keep ? $::core_notch_x - $::keep : $::right - $::keep}]
}

# Straps 2k and 2k+1 of a net form pair k, which one pad feeds. Pair k of
# both nets lies in the east band when the centre of the four straps does.
proc strap_index {net x} {
  set x0 [expr {$::first_strap + ($net eq "VSS" ? $::pitch / 2 : 0.0)}]
  return [expr {int(round(($x - $x0) / $::pitch))}]
}

proc east_pair {net x} {
  set pair [expr {[strap_index $net $x] / 2}]
  return [expr {$::first_strap + (2 * $pair + 0.75) * $::pitch >= $::east_x}]
}

# Rows of one area, an even number centred between y0 and y1
proc bump_rows {y0 y1 row_pitch} {
  set span [expr {$y1 - $y0 - 2 * $::keep}]
  set count [expr {int(floor($span / $row_pitch + 1e-6)) + 1}]
  set count [expr {$count - $count % 2}]
  set start [expr {($y0 + $y1 - ($count - 1) * $row_pitch) / 2}]
  set rows {}
  for {set i 0} {$i < $count} {incr i} {
    lappend rows [expr {$start + $i * $row_pitch}]
  }
  return $rows
}

proc clear_of {pads x y} {
  set clear [expr {$::bumps(pad) + $::bumps(gap)}]
  foreach pad $pads {
    lassign $pad other_net other_x other_y
    if {abs($other_x - $x) < $clear - 1e-6 && abs($other_y - $y) < $clear - 1e-6} {
      return 0
    }
  }
  return 1
}

# Lay out the pads row by row
# Rows alternate VDD and VSS. A pad sits midway between straps 2k and
# 2k+1 of its net, so the pads of a row feed every strap of the net. A
# strap that no such pad feeds, at a core edge or the notch, gets a pad of
# its own moved inside the core where that pad keeps its gap to the others.
set pads {}
set fill {}
foreach {area rows} [list west [bump_rows $bottom $top $bumps(row_pitch)] \
                          east [bump_rows $bottom $band_top $bumps(east_row_pitch)]] {
  set row_index 0
  foreach y $rows {
    set net [expr {$row_index % 2 ? "VSS" : "VDD"}]
    set xs {}
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set east [expr {[east_pair $net $x] && $y <= $band_top}]
      if {$east == ($area eq "east")} {
        lappend xs $x
      }
    }
    set xs [lsort -real -unique $xs]
    foreach x $xs {
      set pad_x [expr {$x + $pitch / 2}]
      if {[strap_index $net $x] % 2 == 0 && [inside_core $pad_x $y]} {
        lappend pads [list $net $pad_x $y $area]
      }
      lappend fill [list $net $x $y $area]
    }
    incr row_index
  }
}
foreach entry $fill {
  lassign $entry net x y area
  set fed 0
  foreach pad $pads {
    lassign $pad pad_net pad_x pad_y
    if {$pad_net eq $net && $pad_y == $y && abs($pad_x - $x) <= $half} {
      set fed 1
    }
  }
  set pad_x [expr {max($left + $keep, min($x, [right_edge $y]))}]
  if {!$fed && abs($pad_x - $x) <= $half && [clear_of $pads $pad_x $y]} {
    lappend pads [list $net $pad_x $y $area]
  }
}

# Check the spacing between pads
set clear [expr {$bumps(pad) + $bumps(gap)}]
for {set i 0} {$i < [llength $pads]} {incr i} {
  lassign [lindex $pads $i] net_a xa ya
  for {set j [expr {$i + 1}]} {$j < [llength $pads]} {incr j} {
    lassign [lindex $pads $j] net_b xb yb
    if {abs($xa - $xb) < $clear - 1e-6 && abs($ya - $yb) < $clear - 1e-6} {
      error [format "bumps %s at %.2f %.2f and %s at %.2f %.2f are closer than %.1f um" \
        $net_a $xa $ya $net_b $xb $yb $clear]
    }
  }
}

# Feed each pad along every strap of its net under it
# The feed points stand one strap width apart over the pad's length, so
# that the sources cover the strap under the pad.
set steps [expr {max(1, int(floor($bumps(pad) / $grid(m9_width))))}]
set step [expr {($bumps(pad) - $grid(m9_width)) / max(1, $steps - 1)}]
set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0 east_VDD 0 east_VSS 0]
foreach pad $pads {
  lassign $pad net bump_x bump_y area
  dict incr bump_count $net
  if {$area eq "east"} {
    dict incr bump_count east_$net
  }
  set fed 0
  foreach strap [dict get $straps $net] {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {abs($x - $bump_x) > $half} {
      continue
    }
    for {set i 0} {$i < $steps} {incr i} {
      set y [expr {$bump_y - $half + $grid(m9_width) / 2 + $i * $step}]
      if {$y >= $y0 && $y <= $y1} {
        dict lappend sources $net [list $x $y]
        incr fed
      }
    }
  }
  if {$fed == 0} {
    error [format "no %s strap under the bump at %.1f %.1f" $net $bump_x $bump_y]
  }
}

# Write the map for the IR check and as a table
set toml [open $out_dir/$design.bumps.toml w]
puts $toml "# Generated by flow/primdist/bumps.tcl at the floorplan; do not edit"
puts $toml "# Supply bumps of $design on $bumps(layer): $bumps(pad) um pads, fed along every strap under a pad"
puts $toml "\[power\]"
set table [open $out_dir/$design.bumps.txt w]
puts $table "# net layer x_um y_um"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {
    format {["%s", %.3f, %.3f]} $bumps(layer) {*}$point
  }]
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  foreach point [dict get $sources $net] {
    puts $table [format "%s %s %.3f %.3f" $net $bumps(layer) {*}$point]
  }
  stage_log "bumps: $net [dict get $bump_count $net] bumps, [dict get $bump_count east_$net] over the east band,\
    [llength [dict get $sources $net]] feed points"
}
close $toml
close $table
set table [open $report_dir/2_floorplan_bumps.txt w]
puts $table "# net x_um y_um area"
foreach pad $pads {
  puts $table [format "%s %.3f %.3f %s" {*}$pad]
}
close $table
