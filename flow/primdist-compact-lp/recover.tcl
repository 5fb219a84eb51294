# primdist-compact-lp power recovery on the routed layout

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist-compact/port_timing.tcl
source $script_dir/eco_procs.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)

# Read the routed layout at both corners with sign-off's parasitics
read_timing_corners $timing_corners
read_db [require_file $out_dir/6_final.odb "final database"]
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
timing_line "routed layout"
set before [cell_states]

# Take out the fill and reopen the global routes
remove_fillers
global_route -start_incremental

# Downsize and move to RVT where the slack allows
# Only paths with setup slack above the recovery margin at SS give up
# theirs, so that the level keeps its floor with room for the timing ECO.
# Cells on the clock tree and the port registers stay as they are.
repair_timing -recover_power $recover(percent) -setup_margin $recover(setup_margin)
timing_line "after recovery"
legalize_changed $before
reroute_touched $before 7_recover
write_stage $out_dir 7_recover
