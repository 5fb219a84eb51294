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

# Turn one macro to R180
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "spoil: [plain_name [$inst getName]] turned to R180"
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
