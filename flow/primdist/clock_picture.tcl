# Clock tree picture

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/drawing.tcl

# Read the layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PNR_DEF)

set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
drawing_start $width $height 700 {8 8 8 8}
set outline [outline_polygons $width $height]
set notch_x [dict get $outline notch_x]
drawing_polygon [dict get $outline die] white #404040 1

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Follow each clock from its port through buffers, inverters and gates
# Every other load is a sink: a register or a macro clock pin.
set tree_cell {^(BUF|INV|ICG|CKINV|CKBUF)}
set colours {core_clk #1f5fbf axi_clk #e07b00}
set gate_colour #d62728
foreach clock {core_clk axi_clk} {
  set colour [dict get $colours $clock]
  set port [[block] findBTerm $clock]
  set nets [list [list [$port getNet] [centre [$port getBBox]]]]
  set lines($clock) {}
  set cells($clock) {}
  set gates($clock) {}
  set sinks($clock) {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set location [centre [$inst getBBox]]
      lappend lines($clock) {*}$driver {*}$location
      if {![regexp $tree_cell $master]} {
        lappend sinks($clock) {*}$location
        continue
      }
      if {[string match ICG* $master]} {
        lappend gates($clock) {*}$location
      } else {
        lappend cells($clock) {*}$location
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $location]
        }
      }
    }
  }
  puts [format "\[picture\] %s: %d buffers and inverters, %d gates, %d sinks" $clock \
    [expr {[llength $cells($clock)] / 2}] [expr {[llength $gates($clock)] / 2}] [expr {[llength $sinks($clock)] / 2}]]
}

# Draw the macros, the sinks dimmed, then the nets and the tree cells
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    drawing_rectangle [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
      #eeeeee #c0c0c0 1
  }
}
foreach clock {core_clk axi_clk} {
  set dots {}
  foreach {x y} $sinks($clock) {
    lappend dots $x $y $x $y #d0d0d0
  }
  drawing_boxes $dots
}
foreach clock {core_clk axi_clk} {
  drawing_lines $lines($clock) [dict get $colours $clock] 0.6
}
foreach clock {core_clk axi_clk} {
  set squares {}
  foreach {x y} $cells($clock) {
    lappend squares [expr {$x - 0.5}] [expr {$y - 0.5}] [expr {$x + 0.5}] [expr {$y + 0.5}] [dict get $colours $clock]
  }
  foreach {x y} $gates($clock) {
    lappend squares [expr {$x - 0.6}] [expr {$y - 0.6}] [expr {$x + 0.6}] [expr {$y + 0.6}] $gate_colour
  }
  drawing_boxes $squares
}

# Name the colours inside the notch
drawing_legend [expr {$notch_x + 4.0}] [expr {$height - 6.0}] [list \
  [dict get $colours core_clk] "core_clk buffers and nets" \
  [dict get $colours axi_clk] "axi_clk buffers and nets" \
  $gate_colour "clock gates" \
  #d0d0d0 "registers and macros (sinks)"]
drawing_text [expr {$notch_x + 4.0}] [expr {$height - 22.0}] "nets drawn from driver to each load" #606060 9 west
drawing_finish $::env(PNR_IMAGE)
puts "\[picture\] wrote $::env(PNR_IMAGE)"
