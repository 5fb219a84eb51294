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

# Lay the bumps out on two lattices
# Each rail has its own lattice, and the VSS lattice is shifted by half a
# pitch in x and y. The east band takes the finer lattice.
proc in_east_band {x y} {
  return [expr {$x >= 0.60 * $::W && $y <= $::notch_y}]
}

proc inside_core {x y} {
  set margin [expr {$::bumps(pad) / 4}]
  if {$x < $::left + $margin || $x > $::right - $margin || $y < $::bottom + $margin || $y > $::top - $margin} {
    return 0
  }
  if {$x > $::notch_x - $::left - $margin && $y > $::notch_y - $::bottom - $margin} {
    return 0
  }
  return 1
}

proc bump_sites {pitch shift east} {
  set sites {}
  for {set y [expr {$::bottom + $pitch * (0.25 + $shift)}]} {$y < $::top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$::left + $pitch * (0.25 + $shift)}]} {$x < $::right} {set x [expr {$x + $pitch}]} {
      if {[inside_core $x $y] && [in_east_band $x $y] == $east} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# Feed each bump at every strap of its net under the pad
set half [expr {$bumps(pad) / 2}]
set sources [dict create]
set bump_count [dict create]
foreach net {VDD VSS} shift {0.0 0.5} {
  set sites [concat [bump_sites $bumps(pitch) $shift 0] [bump_sites $bumps(east_pitch) $shift 1]]
  dict set bump_count $net [llength $sites]
  foreach site $sites {
    lassign $site bump_x bump_y
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {abs($x - $bump_x) <= $half && $bump_y >= $y0 && $bump_y <= $y1} {
        dict lappend sources $net [list $x $bump_y]
        incr fed
      }
    }
    if {$fed == 0} {
      error [format "no %s strap under the bump at %.1f %.1f" $net $bump_x $bump_y]
    }
  }
}

# Write the map for the IR check and as a table
set toml [open $out_dir/$design.bumps.toml w]
puts $toml "# Supply bumps of $design on $bumps(layer), one point for each strap under a pad"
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
  stage_log "bumps: $net [dict get $bump_count $net] bumps, [llength [dict get $sources $net]] feed points"
}
close $toml
close $table
