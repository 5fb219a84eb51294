# Picture of the run-retirement ECO on the routed base
#
# Base cells are drawn grey, the gate patch red, its new flops dark red with
# an outline, and the repair buffers orange. New cells are drawn at least
# 1.2 um wide so that they stay visible. A dashed box encloses each group's
# new cells (a station or the master), with its name.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/drawing.tcl

# Read the ECO layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PNR_DEF)

# The base's instance names, read from its DEF's component section
set base_text [read_text $::env(ECO_BASE_DEF)]
set start [string first "\nCOMPONENTS " $base_text]
set end [string first "\nEND COMPONENTS" $base_text]
if {$start < 0 || $end < $start} {
  error "no COMPONENTS in $::env(ECO_BASE_DEF)"
}
foreach {line name} [regexp -all -inline -line -- {^\s*- (\S+) } [string range $base_text $start $end]] {
  set in_base([plain_name $name]) 1
}
unset base_text
if {[array size in_base] == 0} {
  error "no instances read from $::env(ECO_BASE_DEF)"
}

set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
drawing_start $width $height 900 {26 30 26 56}
set outline [outline_polygons $width $height]
drawing_polygon [dict get $outline die] white #404040 1
set notch_x [dict get $outline notch_x]

# Sort the cells into base, patch, new flops and repair buffers
set base_boxes {}
set counts [dict create patch 0 flop 0 repair 0]
set new_boxes {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {[info exists in_base($name)]} {
    lappend base_boxes $x0 $y0 $x1 $y1 #cfcfcf
    continue
  }
  if {[$master isSequential]} {
    set kind flop
  } elseif {[string match eco_* $name]} {
    set kind patch
  } else {
    set kind repair
  }
  dict incr counts $kind
  lappend new_boxes [list $kind $name $x0 $y0 $x1 $y1]
}
drawing_boxes $base_boxes

# Draw the macros
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  drawing_rectangle [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    #8a919c #4a4f58 1
}

# Draw the new cells, repair buffers first and flops last
set colours {repair #f0a020 patch #e03030 flop #900000}
set least 1.2
foreach kind {repair patch flop} {
  foreach cell $new_boxes {
    lassign $cell cell_kind name x0 y0 x1 y1
    if {$cell_kind ne $kind} {
      continue
    }
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set half_x [expr {max(($x1 - $x0) / 2, $least / 2)}]
    set half_y [expr {max(($y1 - $y0) / 2, $least / 2)}]
    set stroke [expr {$kind eq "flop" ? "black" : "none"}]
    drawing_rectangle [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}] \
      [dict get $colours $kind] $stroke 1
  }
}

# Enclose each group's patch cells and flops, and name the group
foreach cell $new_boxes {
  lassign $cell kind name x0 y0 x1 y1
  if {[regexp {^eco_s(\d)_} $name -> station]} {
    set group "station $station"
  } elseif {[regexp {^eco_m_} $name]} {
    set group master
  } elseif {[regexp {g_slice\[(\d)\]\.u_slice\.u_station\.} $name -> station]} {
    set group "station $station"
  } elseif {[regexp {^u_master\.} $name]} {
    set group master
  } elseif {[regexp {^(eco_control_|eco_id_|u_regs\.)} $name]} {
    set group registers
  } else {
    continue
  }
  if {![info exists extent($group)]} {
    set extent($group) [list $x0 $y0 $x1 $y1]
  }
  lassign $extent($group) gx0 gy0 gx1 gy1
  set extent($group) [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
}
foreach group [lsort [array names extent]] {
  lassign $extent($group) gx0 gy0 gx1 gy1
  set gx0 [expr {$gx0 - 1.5}]
  set gy0 [expr {$gy0 - 1.5}]
  set gx1 [expr {$gx1 + 1.5}]
  set gy1 [expr {$gy1 + 1.5}]
  drawing_dashed_rectangle $gx0 $gy0 $gx1 $gy1 #202020
  # Odd stations are named below their box, the rest above, on a white
  # ground, since neighbouring stations' boxes lie close together
  if {[regexp {station (\d)} $group -> station] && $station % 2 == 1} {
    set label_y [expr {$gy0 - 2.5}]
  } else {
    set label_y [expr {$gy1 + 2.5}]
  }
  set label_width [expr {[string length $group] * 6.0 / $::drawing(scale)}]
  set label_half [expr {6.0 / $::drawing(scale)}]
  drawing_rectangle $gx0 [expr {$label_y - $label_half}] [expr {$gx0 + $label_width}] \
    [expr {$label_y + $label_half}] white none 0
  drawing_text $gx0 $label_y $group #202020 10 west
}

drawing_legend [expr {$notch_x + 4.0}] [expr {$height - 8.0}] [list \
  #900000 "new flops ([dict get $counts flop])" \
  #e03030 "patch gates ([dict get $counts patch])" \
  #f0a020 "repair buffers ([dict get $counts repair])" \
  #cfcfcf "base cells, unmoved" \
  #8a919c "register files"]
drawing_finish $::env(PNR_IMAGE)
puts "\[picture\] wrote $::env(PNR_IMAGE): [dict get $counts flop] flops, [dict get $counts patch] patch gates,\
  [dict get $counts repair] repair buffers"
