# Spare cell islands

# Runs inside procedures so that no name of the layout flow is touched
namespace eval spare_cells {}

proc spare_cells::island_name {index} {
  format "spare_%02d" $index
}

# Create the islands' cells, unplaced, with every input on the island's tie
# The flop's scan input is left to the stitch.
proc spare_cells::create {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm core_clk] getNet]
  set scan_en_net [$block findNet scan_en]
  if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
    error "spare cells: no core_clk or scan_en net"
  }
  set created 0
  for {set island 0} {$island < $::spares(islands)} {incr island} {
    set prefix [island_name $island]
    set tie [odb::dbInst_create $block [$db findMaster $::spares(tie)] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm [lindex $::tie_low 1]] connect $tie_net
    incr created
    foreach {kind master_name count} $::spares(cells) {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
      }
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          if {$kind eq "flop" && $pin eq "CLK"} {
            [$inst findITerm $pin] connect $clock_net
          } elseif {$kind eq "flop" && $pin eq "SE"} {
            [$inst findITerm $pin] connect $scan_en_net
          } elseif {$kind eq "flop" && $pin eq "SI"} {
            continue
          } else {
            [$inst findITerm $pin] connect $tie_net
          }
        }
        incr created
      }
    }
  }
  puts "spare cells: $created cells in $::spares(islands) islands"
}

# Free row intervals: {y x0 x1 orient site_width} for each row
proc spare_cells::rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

proc spare_cells::overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# Find the nearest free run of sites for a group of the given width
# Blocked boxes are fixed cells, blockages, macros with their clearance and
# islands placed before.
proc spare_cells::find_spot {x y width rows blocked reach} {
  set best {}
  set best_distance 1e18
  set height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site_width
    set row_top [expr {$row_y + $height}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || $dy >= $best_distance} {
      continue
    }
    set in_row {}
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {[overlaps $by0 $by1 $row_y $row_top]} {
        lappend in_row [list $bx0 $bx1]
      }
    }
    set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach interval $in_row {
          if {[overlaps $candidate [expr {$candidate + $width}] {*}$interval]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best [list $candidate $row_y $orient]
          set best_distance $distance
        }
      }
      if {[llength $best] && $step * $site_width > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Place instances side by side from a spot, firm, and return their boxes
proc spare_cells::place_group {insts spot} {
  lassign $spot x y orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  list [lindex $spot 0] $y $x [expr {$y + [[[lindex $insts 0] getMaster] getHeight]}]
}

# Place the islands where the logic is, after global placement
proc spare_cells::place {record} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bin [expr {int($::spares(bin) * $dbu)}]
  set clearance [expr {int($::spares(macro_clearance) * $dbu)}]
  set reach [expr {int($::spares(reach) * $dbu)}]
  set columns [expr {int(ceil(double([$die dx]) / $bin))}]
  set bin_rows [expr {int(ceil(double([$die dy]) / $bin))}]

  # Collect the fixed boxes and the logic by bin
  set blocked {}
  set area [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      continue
    }
    if {[$inst isFixed]} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {min($x / $bin, $columns - 1)}] [expr {min($y / $bin, $bin_rows - 1)}]]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
    dict lappend members $key [list $x $y]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Give each bin with logic one island, then the rest by logic area
  set bins [lsort -integer -decreasing -stride 2 -index 1 $area]
  set total [tcl::mathop::+ {*}[dict values $area]]
  set mean [expr {double($total) / [dict size $area]}]
  set shares [dict create]
  foreach {key value} $bins {
    if {$value >= $::spares(least_share) * $mean && [dict size $shares] < $::spares(islands)} {
      dict set shares $key 1
    }
  }
  set given [tcl::mathop::+ {*}[dict values $shares]]
  while {$given < $::spares(islands)} {
    set best ""
    set best_quotient -1
    dict for {key count} $shares {
      set quotient [expr {double([dict get $area $key]) / ($count + 1)}]
      if {$quotient > $best_quotient} {
        set best $key
        set best_quotient $quotient
      }
    }
    dict incr shares $best
    incr given
  }

  # Aim each island at the logic of its share of the bin
  set targets {}
  dict for {key count} $shares {
    set points [lsort -integer -index 0 [dict get $members $key]]
    set size [llength $points]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $points [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 0}]] / [llength $slice]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 1}]] / [llength $slice]}]
      lappend targets [list $x $y $key]
    }
  }

  # Place the islands
  set rows [rows]
  set listing [list [join {island instance master x_um y_um orient} "\t"]]
  set island 0
  foreach target [lsort -integer -index 1 [lsort -integer -index 0 $targets]] {
    lassign $target x y key
    set prefix [island_name $island]
    set insts [list [$block findInst ${prefix}_tie]]
    foreach {kind master_name count} $::spares(cells) {
      for {set number 0} {$number < $count} {incr number} {
        lappend insts [$block findInst ${prefix}_${kind}_$number]
      }
    }
    set width [tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
    set spot [find_spot $x $y $width $rows $blocked $reach]
    if {![llength $spot]} {
      error "spare cells: no room for island $prefix near [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    lappend blocked [place_group $insts $spot]
    foreach inst $insts {
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      lappend listing [join [list $prefix [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double([lindex [$inst getLocation] 0]) / $dbu}]] \
        [format %.3f [expr {double([lindex [$inst getLocation] 1]) / $dbu}]] [$inst getOrient]] "\t"]
    }
    [[[$block findInst ${prefix}_tie] findITerm [lindex $::tie_low 1]] getNet] setDoNotTouch 1
    puts [format "spare cells: island %s at %.1f %.1f um, bin %s" $prefix \
      [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}] $key]
    incr island
  }

  # Place each revision bit's tie pair, the used cell first
  foreach bit {0 1 2 3 4 5 6 7} {
    set pair {}
    foreach kind {high low} {
      set inst [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_$kind"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "u_regs.u_revision.g_bit\[$bit\].u_$kind"]
      }
      if {$inst eq "NULL"} {
        error "spare cells: no tie u_$kind of revision bit $bit"
      }
      lappend pair $inst
    }
    set used {}
    foreach inst $pair {
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set used $inst
        $net setDoNotTouch 1
      }
    }
    if {$used eq ""} {
      error "spare cells: revision bit $bit reads neither tie"
    }
    set ordered [concat [list $used] [lsearch -all -inline -not -exact $pair $used]]
    lassign [$used getLocation] x y
    set width [tcl::mathop::+ {*}[lmap inst $ordered {[$inst getMaster] getWidth}]]
    set spot [find_spot $x $y $width $rows $blocked $reach]
    if {![llength $spot]} {
      error "spare cells: no room for the ties of revision bit $bit"
    }
    lappend blocked [place_group $ordered $spot]
    foreach inst $ordered {
      $inst setDoNotTouch 1
      lappend listing [join [list revision [string map {\\[ [ \\] ]} [$inst getName]] [[$inst getMaster] getName] \
        [format %.3f [expr {double([lindex [$inst getLocation] 0]) / $dbu}]] \
        [format %.3f [expr {double([lindex [$inst getLocation] 1]) / $dbu}]] [$inst getOrient]] "\t"]
    }
  }

  set stream [open $record w]
  puts $stream [join $listing "\n"]
  close $stream
  puts "spare cells: $island islands and 8 revision tie pairs placed, listed in $record"
}
