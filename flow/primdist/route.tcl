# primdist routing

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)

# Read the clock tree at both corners
read_timing_corners $timing_corners
read_db [require_file $out_dir/4_cts.odb "clock tree database"]
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)

# Set the capacity that global routing leaves to detailed routing
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
route_globally $report_dir/5_route_congestion "global route"

# Balance axi_clk again on the global routes
# The sizes of the balance buffers close the gap that the estimate from
# the placement left.
set estimate {estimate_parasitics -global_routing}
set gap [balance_gap axi_clk core_clk $cts(balance_corner) $estimate]
# The clock tree stage holds them against repair, so each is freed while
# it is sized.
foreach inst [lreverse [insts_matching {^axi_clk_balance}]] {
  if {abs($gap) <= $cts(balance_tolerance)} {
    break
  }
  $inst setDoNotTouch 0
  set gap [size_to_balance $inst axi_clk core_clk $cts(balance_corner) $estimate $cts(balance_sizes)]
  $inst setDoNotTouch 1
}
stage_log [format "balance on global routes: axi_clk mean insertion %.1f ps from core_clk's at %s" \
  $gap $cts(balance_corner)]

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
unset_dont_use $repair(hold_cells)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $repair(max_buffer_percent)
set_dont_use $repair(hold_cells)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set line [format "global routes: setup WNS %.1f ps at %s" [worst_slack -max -scene $place(setup_corner)] \
  $place(setup_corner)]
foreach corner $timing_corners {
  append line [format ", hold WNS %.1f ps at %s" [worst_slack -min -scene $corner] $corner]
}
stage_log $line

# Route in detail
# The time limit stops a route that does not converge, with its violations
# left in the report.
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route(end_iteration) \
  -droute_time_limit $route(time_limit) -bottom_routing_layer $layers(signal_min) \
  -top_routing_layer $layers(signal_max) -verbose 1

# Count what the router's checker finds on the finished route
set check_file $report_dir/5_route_drc_check.rpt
detailed_route -check_only -output_drc $check_file
set violations [regexp -all -line {^violation type:} [read_text $check_file]]
stage_log "router violations: $violations"

# Check antennas
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
stage_log "antenna violations: $antennas"

# Fill the rows
filler_placement $route(fillers)
global_connect
check_placement -verbose

report_utilization $report_dir/5_route_utilization.txt route
set stream [open $report_dir/5_route_violations.txt w]
puts $stream "router_violations $violations antenna_violations $antennas"
close $stream
write_stage $out_dir 5_route
