# Picture of the grade's spare islands
#
# Logic cells are drawn grey, each island's cells red inside a dashed box
# with its number, the revision tie pairs blue, and spares that a metal
# revision has used dark red with an outline. Spare cells are drawn at
# least 1.2 um wide so that they stay visible.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist/drawing.tcl

# Read the layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PNR_DEF)

# Read the spares that a revision used, if any
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used [split [string trim [read_text $::env(SPARES_USED)]] "\n"]
}

set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
drawing_start $width $height 900 {26 30 26 56}
set outline [outline_polygons $width $height]
drawing_polygon [dict get $outline die] white #404040 1
set notch_x [dict get $outline notch_x]

# Sort the cells into logic, island spares and revision ties
set logic_boxes {}
set island_cells {}
set ties {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set cell [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[regexp {^spare_(\d+)_} $name -> island]} {
    lappend island_cells [list [scan $island %d] {*}$cell]
  } elseif {[string match u_regs.u_revision.* $name]} {
    lappend ties $cell
  } else {
    lappend logic_boxes {*}[lrange $cell 1 end] #cfcfcf
  }
}
drawing_boxes $logic_boxes
if {![llength $island_cells]} {
  error "no spare cells in $::env(PNR_DEF)"
}

# Draw the macros
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  drawing_rectangle [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    #8a919c #4a4f58 1
}

# Draw the spares and the ties, widened to the least size
proc draw_widened {x0 y0 x1 y1 fill stroke} {
  set least 1.2
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set half_x [expr {max(($x1 - $x0) / 2, $least / 2)}]
  set half_y [expr {max(($y1 - $y0) / 2, $least / 2)}]
  drawing_rectangle [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}] \
    $fill $stroke 1
}

set used_count 0
foreach spare $island_cells {
  lassign $spare island name x0 y0 x1 y1
  if {$name in $used} {
    draw_widened $x0 $y0 $x1 $y1 #900000 black
    incr used_count
  } else {
    draw_widened $x0 $y0 $x1 $y1 #e03030 none
  }
  if {![info exists extent($island)]} {
    set extent($island) [list $x0 $y0 $x1 $y1]
  }
  lassign $extent($island) gx0 gy0 gx1 gy1
  set extent($island) [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
}
foreach tie $ties {
  lassign $tie name x0 y0 x1 y1
  draw_widened $x0 $y0 $x1 $y1 #2060d0 none
}

# Enclose each island and number it
foreach island [lsort -integer [array names extent]] {
  lassign $extent($island) gx0 gy0 gx1 gy1
  drawing_dashed_rectangle [expr {$gx0 - 1.0}] [expr {$gy0 - 1.0}] [expr {$gx1 + 1.0}] [expr {$gy1 + 1.0}] #202020
  drawing_text [expr {$gx0 - 1.0}] [expr {$gy1 + 2.5}] $island #202020 9 west
}

set legend [list #e03030 "spare cells ([expr {[llength $island_cells] - $used_count}] free, [array size extent] islands)"]
if {$used_count} {
  lappend legend #900000 "spares used by the revision ($used_count)"
}
lappend legend #2060d0 "revision tie pairs ([llength $ties] cells)" #cfcfcf "logic cells" #8a919c "register files"
drawing_legend [expr {$notch_x + 4.0}] [expr {$height - 8.0}] $legend
drawing_finish $::env(PNR_IMAGE)
puts "\[picture\] wrote $::env(PNR_IMAGE): [llength $island_cells] spares in [array size extent] islands, $used_count used"
