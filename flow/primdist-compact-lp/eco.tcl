# primdist-compact-lp timing ECO on the routed layout

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist-compact/port_timing.tcl
source $script_dir/eco_procs.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)

# Read the recovered layout at both corners with sign-off's parasitics
read_timing_corners $timing_corners
read_db [require_file $out_dir/7_recover.odb "recovered database"]
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_stage_parasitics
align_port_delays $place(setup_corner)
timing_line "recovered layout"
set before [cell_states]

# Take out the fill and reopen the global routes
remove_fillers
global_route -start_incremental

# Repair setup, then the last hold pass at both corners
# The hold pass reads every endpoint on sign-off's parasitics in the
# flow's timer, whose reading of gates with a repeated input is the faster
# one, so the floor needs only a small guard here.
repair_timing -setup -setup_margin $eco(setup_margin)
unset_dont_use $repair(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $repair(max_buffer_percent)
set_dont_use $repair(hold_cells)
timing_line "after repair"
legalize_changed $before
reroute_touched $before 8_eco
write_stage $out_dir 8_eco
