# primdist-compact-lp placement

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)

# Read the floorplan and the functional constraints
read_corner_libraries $place(setup_corner)
read_db [require_file $out_dir/2_floorplan.odb "floorplan database"]
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)
set_global_routing_layer_adjustment $layers(signal_min)-$layers(signal_max) $place(route_adjustment)

# Place globally, timing-driven
global_placement -timing_driven -density $place(density)

# Place the spare islands and the revision ties where the logic is
# They are firm from here, so that no later step moves them, and every
# spare but the flops is kept from repair. The flops stay free for the
# tree builder.
source $script_dir/../primdist-fast/spares.tcl
spare_cells::place $out_dir/spares.tsv

# Stitch the scan chains by location
source [require_file $::env(PNR_SCAN_DIR)/stitch.tcl "scan stitch script"]

# Place again with the chains
global_placement -incremental -timing_driven -density $place(density)

# Release the regions
# The placer keeps region rows to members, but repair and hold buffers
# must reach the macro channels inside the slices.
set region_names {}
foreach region [[block] getRegions] {
  lappend region_names [$region getName]
}
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}
stage_log "released regions: $region_names"

# Split the shared tie cells
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# Buffer the ports
# Sign-off wants a buffer between each switching port and its logic. The
# scan enable, under case analysis here, already drives its buffer tree.
buffer_ports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
if {$place(detailed)} {
  detailed_placement
  check_placement -verbose
} else {
  stage_log "detailed placement left out"
}

report_utilization $report_dir/3_place_utilization.txt place
write_stage $out_dir 3_place

# Estimate congestion by global routing
route_globally $report_dir/3_place_congestion "adjustment $place(route_adjustment)"
