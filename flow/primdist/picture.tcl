# Layout picture

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl

# Read the layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PNR_DEF)

# Draw cells, macros and pins, and the signal wires of a routed layout
# The M8 and M9 straps and the vias are left out, since they would hide
# the wires below them.
set shown {}
if {[info exists ::env(PNR_ROUTED)] && $::env(PNR_ROUTED)} {
  set shown {M2 M3 M4 M5 M6 M7}
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 900 {*}$options $::env(PNR_IMAGE)
puts "\[layout\] wrote $::env(PNR_IMAGE)"
