# primdist-compact-lp stage timing for one mode

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist-compact/port_timing.tcl
set_thread_count $threads

set report_dir $::env(PNR_REPORTS)
set mode $::env(PNR_MODE)
set stage [expr {[info exists ::env(PNR_STAGE)] ? $::env(PNR_STAGE) : "3_place"}]
set prefix $report_dir/${stage}_$mode

# Read the stage and the mode's constraints
# Placement is timed at SS with ideal clocks. Later stages are timed at SS
# and FF on the built tree, and routed stages on extracted wires.
if {$stage eq "3_place"} {
  set corners [list $place(setup_corner)]
  read_corner_libraries $place(setup_corner)
} else {
  set corners $timing_corners
  read_timing_corners $timing_corners
  set ::clock_tree_built 1
}
read_db [require_file $::env(PNR_DIR)/$stage.odb "$stage database"]
source $platform/setRC.tcl
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {$stage eq "4_cts"} {
  set_wire_rc -clock -layer $cts(wire_layer)
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Read the constraints once the wires are known
# The port delays count from the register whose clock arrives nearest the
# mean, and sign-off picks it on extracted wires. Picked before extraction,
# it was an AXI register about 30 ps early.
read_sdc [require_file $::env(PNR_SDC) "$mode constraints"]
if {$stage ne "3_place"} {
  align_port_delays $place(setup_corner)
}

# Report the worst paths and the slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix\_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_limits.rpt
check_setup -verbose > $prefix\_check_setup.rpt

set summary [open $prefix\_summary.txt w]
if {$stage eq "3_place"} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  puts $summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    $mode $place(setup_corner) $wns $tns $hold]
  stage_log [format "%s at %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $place(setup_corner) $wns $tns $hold]
} else {
  set setup_corner $place(setup_corner)
  set line [format "stage %s mode %s setup_corner %s setup_wns_ps %.1f setup_tns_ps %.1f" $stage $mode \
    $setup_corner [worst_slack -max -scene $setup_corner] [total_negative_slack -max -scene $setup_corner]]
  foreach corner $corners {
    append line [format " hold_wns_%s_ps %.1f hold_tns_%s_ps %.1f" $corner [worst_slack -min -scene $corner] \
      $corner [total_negative_slack -min -scene $corner]]
  }
  puts $summary $line
  stage_log $line
}
close $summary
