# primdist-compact-lp global route congestion picture

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist/drawing.tcl
set_thread_count $threads

# Route the clock tree database globally as the route stage does
read_db [require_file $::env(PNR_DIR)/4_cts.odb "clock tree database"]
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(PNR_REPORTS)/5_route_congestion_picture.rpt

# Add up the tracks of each gcell in each direction
# The grid holds each layer's whole capacity, and its usage counts the
# tracks that the adjustment reserves as well as the routes, so a gcell
# overflows where the usage of a layer exceeds its capacity.
set gcells [[block] getGCellGrid]
set columns [llength [$gcells getGridX]]
set rows [llength [$gcells getGridY]]
set gcell_size [expr {[lindex [$gcells getGridX] 1] - [lindex [$gcells getGridX] 0]}]
foreach {name adjustment} $route(adjustments) {
  set layer [[ord::get_db_tech] findLayer $name]
  set d [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  for {set gx 0} {$gx < $columns} {incr gx} {
    for {set gy 0} {$gy < $rows} {incr gy} {
      set key $gx,$gy
      if {![info exists usage($d,$key)]} {
        set usage($d,$key) 0.0
        set capacity($d,$key) 0.0
        set over($key) 0
      }
      set used [$gcells getUsage $layer $gx $gy]
      set tracks [$gcells getCapacity $layer $gx $gy]
      set usage($d,$key) [expr {$usage($d,$key) + $used}]
      set capacity($d,$key) [expr {$capacity($d,$key) + $tracks}]
      if {$used > $tracks} {
        incr over($key)
      }
    }
  }
}
set dbu [[block] getDbUnitsPerMicron]

# Draw each gcell by the fuller of its two directions
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
drawing_start $width $height 740 {8 230 8 8}
set outline [outline_polygons $width $height]
drawing_polygon [dict get $outline die] white #404040 1
# Leave out the gcells over the macros, which are blocked,
# unless a layer there overflows
set blocked {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set bins {0.5 #fff3b0 0.7 #ffc04d 0.85 #f07c2a}
set overflow_colour #8b0015
set size [expr {double($gcell_size) / $dbu}]
set cells {}
set counts [dict create]
for {set gx 0} {$gx < $columns} {incr gx} {
  for {set gy 0} {$gy < $rows} {incr gy} {
    if {!$over($gx,$gy) && [blocked [expr {($gx + 0.5) * $size}] [expr {($gy + 0.5) * $size}]]} {
      continue
    }
    set fill 0.0
    foreach d {H V} {
      set key $d,$gx,$gy
      if {$capacity($key) > 0} {
        set fill [expr {max($fill, $usage($key) / $capacity($key))}]
      }
    }
    set colour ""
    foreach {lower bin_colour} $bins {
      if {$fill >= $lower} {
        set colour $bin_colour
      }
    }
    if {$over($gx,$gy)} {
      set colour $overflow_colour
    }
    if {$colour eq ""} {
      continue
    }
    dict incr counts $colour
    lappend cells [list [expr {$gx * $size}] [expr {$gy * $size}] [expr {($gx + 1) * $size}] [expr {($gy + 1) * $size}] $colour]
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    drawing_rectangle [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
      #d8d8d8 #707070 1
  }
}
drawing_boxes [concat {*}[lsort -index 4 $cells]]
foreach {lower colour} [concat $bins [list overflow $overflow_colour]] {
  stage_log [format "congestion picture: %d gcells in bin %s" \
    [expr {[dict exists $counts $colour] ? [dict get $counts $colour] : 0}] $lower]
}

# Name the colours beside the die
drawing_legend [expr {$width + 6.0}] [expr {$height - 6.0}] {
  #fff3b0 "50 to 70% of tracks used or reserved" #ffc04d "70 to 85%" #f07c2a "85% and more"
  #8b0015 "a layer over its capacity"
}
drawing_text [expr {$width + 6.0}] [expr {$height - 60.0}] \
  [format "gcells of %.2f um, fuller direction" $size] #606060 9 west
drawing_finish $::env(PNR_IMAGE)
stage_log "wrote $::env(PNR_IMAGE)"
