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
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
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
