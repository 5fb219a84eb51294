# Faulty layout for the target check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $::env(PNR_DEF) "layout"]
set spoil_stage [expr {[info exists ::env(PNR_SPOIL_STAGE)] ? $::env(PNR_SPOIL_STAGE) : "floorplan"}]

# Cut a scan chain and route a signal net on M8
if {$spoil_stage eq "final"} {
  foreach inst [[block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set drivers [lmap iterm [[$si getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[regexp {^SDF} [[[lindex $drivers 0] getMaster] getName]]} {
      break
    }
  }
  $si disconnect
  puts "spoil: chain cut at [plain_name [$inst getName]]"

  set net [[$inst findITerm QN] getNet]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
  lassign [$inst getLocation] x y
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + [dbu 2.0]}] $y
  $encoder end
  puts "spoil: [$net getName] routed on M8"
  write_def $::env(PNR_SPOILED_DEF)
  exit
}

# Turn one macro to R180 and move another off the track grid by one row
set turned 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus PLACED
  if {!$turned} {
    $inst setOrient R180
    puts "spoil: [plain_name [$inst getName]] turned to R180"
    set turned 1
  } else {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [dbu $row_height]}]
    puts "spoil: [plain_name [$inst getName]] moved up one row"
    break
  }
}

# Move one pin onto the notch edge
set die [[block] getDieArea]
set shapes [outline_polygons [microns [$die dx]] [microns [$die dy]]]
set bterm [[block] findBTerm pa_ready]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [dbu [dict get $shapes notch_x]]
set y [dbu [expr {[dict get $shapes notch_y] + 10.0}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - $width}] $y $x [expr {$y + $height}]
$bpin setPlacementStatus PLACED
puts "spoil: pa_ready moved onto the notch edge"

write_def $::env(PNR_SPOILED_DEF)
