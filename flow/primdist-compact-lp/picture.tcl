# primdist-compact-lp placement picture

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../lib/pins.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist/drawing.tcl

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
drawing_start $width $height 660 {26 210 26 56}
set outline [outline_polygons $width $height]

# Draw the die
drawing_polygon [dict get $outline die] white #404040 1

# Cut a section out of the floorplan's DEF
proc def_section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < $start} {
    error "no $name in $::env(PNR_REGIONS_DEF)"
  }
  return [string range $text $start $end]
}

# Colour each placed cell by the region guide it was placed in
# The guides and their members are read from the floorplan's DEF, because
# they are removed before repair. Cells added later (tree, hold and repair
# buffers) and the logic between units stay grey.
set floorplan_def [read_text $::env(PNR_REGIONS_DEF)]
set region_text [def_section $floorplan_def REGIONS]
set group_text [def_section $floorplan_def GROUPS]
set region_colours {
  slice0 #4c9be8 slice1 #4c9be8 slice2 #4c9be8 slice3 #4c9be8
  slice4 #2bb3a0 slice5 #2bb3a0 slice6 #2bb3a0 slice7 #2bb3a0
  north #e8a33c centre #d65f5f south #9c6ad6
}
foreach group [split [string map [list "\n    - " \x01] $group_text] \x01] {
  if {![regexp {^\s*(\S+)\s+(.*)\+ REGION (\S+)} $group -> name members region]} {
    continue
  }
  foreach member $members {
    set colour_of([plain_name $member]) [dict get $region_colours $region]
  }
}
set boxes {}
foreach inst [[block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set colour [expr {[info exists colour_of($name)] ? $colour_of($name) : "#b8b8b8"}]
  set box [$inst getBBox]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $colour]
}
drawing_boxes [concat {*}[lsort -index 4 $boxes]]

# Draw the macros and name them after their users
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  drawing_rectangle $x0 $y0 $x1 $y1 #5a6270 #2a2f38 1
  if {[regexp {g_slice\[(\d)\]} $name -> slice]} {
    set label "F$slice"
  } elseif {[regexp {u_bank(\d)} $name -> bank]} {
    set label "T$bank"
  }
  drawing_text [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $label white 9 center
}

# Outline the region guides
set dbu [[block] getDbUnitsPerMicron]
foreach {line name x0 y0 x1 y1} [regexp -all -inline -- {- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $region_text] {
  set x0 [expr {double($x0) / $dbu}]
  set y0 [expr {double($y0) / $dbu}]
  set x1 [expr {double($x1) / $dbu}]
  set y1 [expr {double($y1) / $dbu}]
  drawing_dashed_rectangle $x0 $y0 $x1 $y1 #202020
  drawing_text [expr {$x0 + 1.0}] [expr {$y1 - 2.5}] $name #202020 9 west
}

# Mark each row of the pin table along its edge
set pin_colours {west #4c9be8 east #2bb3a0 north #e8a33c south #9c6ad6}
foreach row [read_pin_table $pins(table)] {
  lassign $row edge start end names
  set low 1e9
  set high -1e9
  foreach name $names {
    set bterm [[block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge in {west east} ? [microns [$box yMin]] : [microns [$box xMin]]}]
    set low [expr {min($low, $along)}]
    set high [expr {max($high, $along)}]
  }
  set first [regsub {\[\d+\]$} [lindex $names 0] ""]
  set level 0
  if {[regexp {^e(\d)_} $first -> engine]} {
    set label "e$engine"
  } else {
    set labels {
      pa_valid {pa 0} scan_in {"scan in" 0} s_axi_awvalid {"AXI write" 0} core_clk {core_clk 1}
      axi_clk {axi_clk 2} core_rst_n {"resets, scan_en" 3} s_axi_arvalid {"AXI read" 0} scan_out {"scan out" 1}
    }
    lassign [dict get $labels $first] label level
  }
  drawing_edge_bar $edge $low $high [dict get $pin_colours $edge] $label $level
}

# Name the colours beside the die
drawing_legend [expr {$width + 14.0}] [expr {$height - 4.0}] {
  #4c9be8 "slices 0 to 3" #2bb3a0 "slices 4 to 7" #e8a33c "intake, spines, master, table"
  #d65f5f "counter unit" #9c6ad6 "registers" #b8b8b8 "added later or between units"
}
drawing_finish $::env(PNR_IMAGE)
puts "\[picture\] wrote $::env(PNR_IMAGE)"
