# primdist-compact-lp final layout

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)

# Read the route at both corners and the drop corner
read_timing_corners [concat $timing_corners $final(drop_corner)]
read_db [require_file $out_dir/5_route.odb "routed database"]
set ::clock_tree_built 1
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl

# Check the placement and the supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final layout
# The database and the DEF are written before extraction, which drops the
# router's patches.
report_utilization $report_dir/6_final_utilization.txt final
write_stage $out_dir 6_final

# Extract and report the clock trees
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_trees $report_dir/6_final_clocks "final clock tree"

# Give the top straps their resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis.
foreach {layer resistance} $final(strap_resistance) {
  set_layer_rc -layer $layer -resistance $resistance
}

# Analyze the static drop with the sources at the bumps
# Each feed point of the bump map becomes a source of the strap's width.
# Each macro draws the specified power in place of its view's, which
# counts clock-pin energy.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $final(macro_power) -corner $final(drop_corner)
  }
}
set bump_table [read_text [require_file $out_dir/$design.bumps.txt "bump table"]]
set drops {}
foreach net {VDD VSS} {
  set source_file $report_dir/6_final_$net.sources.csv
  set stream [open $source_file w]
  set volts [expr {$net eq "VDD" ? $final(supply_volts) : 0.0}]
  foreach line [split $bump_table "\n"] {
    if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> name layer x y] && $name eq $net} {
      puts $stream "$x, $y, $grid(m9_width), $volts"
    }
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $final(drop_corner)
  with_output_to_variable text [list analyze_power_grid -net $net -corner $final(drop_corner) -vsrc $source_file \
    -voltage_file $report_dir/6_final_$net.voltage.csv]
  puts $text
  if {![regexp {Worstcase IR drop: *([-0-9.e]+) *V} $text -> drop]} {
    error "no IR drop for $net"
  }
  lappend drops [format "net %s corner %s ir_drop_mv %.2f ir_drop_pct %.2f" $net $final(drop_corner) \
    [expr {1000 * $drop}] [expr {100 * $drop / $final(supply_volts)}]]
  stage_log [lindex $drops end]
}
set stream [open $report_dir/6_final_power.txt w]
puts $stream [join $drops "\n"]
close $stream
