# Shared layout procedures

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc stage_log {text} {
  puts "\[layout\] $text"
  flush stdout
}

# Names with bus indices are escaped in the database (g_slice\[0\]...).
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp -- $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Read the physical views and one corner's Liberty
proc read_views {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  read_corner_libraries $corner
}

proc read_corner_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Read several corners, each with its own cell libraries and the macro's
# typical view
proc read_timing_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc require_file {path what} {
  if {![file exists $path]} {
    error "$what is missing: $path"
  }
  return $path
}

# Outline of the L from the box W by H (microns)
# Returns die and core polygons as flat x y lists, counter-clockwise.
proc outline_polygons {width height} {
  set margin $::floorplan(core_margin)
  set notch_x [snap_near [expr {$::floorplan(notch_x) * $width}] $::site_width]
  set notch_y [snap_near [expr {$::floorplan(notch_y) * $height}] $::floorplan(grid_y)]
  set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  return [dict create die $die core $core notch_x $notch_x notch_y $notch_y]
}

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set x0 [lindex $points [expr {2 * $i}]]
    set y0 [lindex $points [expr {2 * $i + 1}]]
    set x1 [lindex $points [expr {2 * $j}]]
    set y1 [lindex $points [expr {2 * $j + 1}]]
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($area) / 2.0}]
}

# Utilisation counts standard cells, taps and macros over the L's core.
proc instance_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc core_area {} {
  set die [[block] getDieArea]
  set shapes [outline_polygons [microns [$die dx]] [microns [$die dy]]]
  return [polygon_area [dict get $shapes core]]
}

proc report_utilization {file label} {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  set fill 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [core_area]
  set utilization [expr {100.0 * ($cells + $macros + $taps) / $core}]
  set stream [open $file w]
  puts $stream "stage $label"
  puts $stream [format "core_area_um2 %.1f" $core]
  puts $stream [format "cell_area_um2 %.1f" $cells]
  puts $stream [format "tap_area_um2 %.1f" $taps]
  puts $stream [format "macro_area_um2 %.1f" $macros]
  if {$fill > 0} {
    puts $stream [format "fill_area_um2 %.1f" $fill]
  }
  puts $stream [format "cells %d" $count]
  puts $stream [format "utilization_pct %.2f" $utilization]
  close $stream
  stage_log [format "%s: utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2)" \
    $label $utilization $cells $taps $macros $core]
  return $utilization
}

proc write_stage {folder name} {
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
  stage_log "wrote $folder/$name.odb, .def and .v"
}

# Unnamed logic joins a group when every group among its neighbours is that
# one. Registers and nets with many pins do not carry membership.
proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc assign_followers {groups passes max_fanout} {
  set member [dict create]
  foreach group $groups {
    foreach inst [$group getInsts] {
      dict set member [$inst getId] $group
    }
  }
  set free {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $member [$inst getId]]} {
      continue
    }
    if {[is_register $master]} {
      continue
    }
    lappend free $inst
  }
  set joined 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set still_free {}
    set added {}
    foreach inst $free {
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > $max_fanout} {
          continue
        }
        foreach other $others {
          set id [[$other getInst] getId]
          if {[dict exists $member $id]} {
            set group [dict get $member $id]
            if {[lsearch -exact $found $group] < 0} {
              lappend found $group
            }
          }
        }
      }
      if {[llength $found] == 1} {
        lappend added $inst [lindex $found 0]
      } else {
        lappend still_free $inst
      }
    }
    foreach {inst group} $added {
      $group addInst $inst
      dict set member [$inst getId] $group
      incr joined
    }
    set free $still_free
  }
  return $joined
}

# Insertion delay and skew of each clock at each corner
# The summary (.txt) has the registers' mean insertion delay and the
# extremes of report_clock_latency, macros included, with derates.
proc report_clock_trees {stem title} {
  set full [open $stem.rpt w]
  set summary [open $stem.txt w]
  puts $full $title
  foreach corner $::timing_corners {
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    with_output_to_variable setup_skew [list report_clock_skew -scenes $corner -digits 1]
    with_output_to_variable hold_skew [list report_clock_skew -hold -scenes $corner -digits 1]
    puts $full "\nLatency at $corner\n$latency"
    puts $full "\nSkew at $corner, setup\n$setup_skew"
    puts $full "\nSkew at $corner, hold\n$hold_skew"
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set mean [mean_clock_arrival $name $corner]
      if {![regexp "Clock $name\nrise -> rise.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\n *(\[-0-9.\]+) skew" \
             $latency -> early late spread]} {
        error "no latency of $name at $corner"
      }
      set line [format "clock %s corner %s mean_insertion_ps %.1f min_latency_ps %.1f max_latency_ps %.1f spread_ps %.1f" \
        $name $corner $mean $early $late $spread]
      puts $summary $line
      stage_log "$title: $line"
    }
  }
  close $full
  close $summary
}

# Global route with a congestion report, summed into a line of its own
# The report lists each gcell edge over its capacity after the layer
# adjustments, so a count here can still route in detail.
proc route_globally {report_stem label} {
  set congestion_file $report_stem.rpt
  file delete -force $congestion_file
  global_route -allow_congestion -congestion_report_file $congestion_file
  set edges 0
  set overflow 0
  if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    while {[gets $stream line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr edges
        incr overflow $excess
      }
    }
    close $stream
  }
  set stream [open $report_stem.txt w]
  puts $stream "$label edges_over_capacity $edges overflow_tracks $overflow"
  close $stream
  stage_log "congestion: $edges gcell edges over the adjusted capacity by $overflow tracks"
  return $overflow
}

# Mean insertion delay of a clock less that of its reference clock, with
# the parasitics that the estimate command gives
proc balance_gap {clock reference corner estimate} {
  {*}$estimate
  expr {[mean_clock_arrival $clock $corner] - [mean_clock_arrival $reference $corner]}
}

# Give a buffer on the clock's root the size that balances it best, and
# return the gap that is left
proc size_to_balance {inst clock reference corner estimate sizes} {
  set best [$inst getMaster]
  set best_gap [balance_gap $clock $reference $corner $estimate]
  foreach name $sizes {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set gap [balance_gap $clock $reference $corner $estimate]
    if {abs($gap) < abs($best_gap)} {
      set best [$inst getMaster]
      set best_gap $gap
    }
  }
  $inst swapMaster $best
  {*}$estimate
  return $best_gap
}
