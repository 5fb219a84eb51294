# Placed timing for one mode

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set report_dir $::env(PNR_REPORTS)
set mode $::env(PNR_MODE)
set prefix $report_dir/3_place_$mode

# Read the placement and the mode's constraints
read_corner_libraries $place(setup_corner)
read_db [require_file $::env(PNR_DIR)/3_place.odb "placement database"]
read_sdc [require_file $::env(PNR_SDC) "$mode constraints"]
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths and the slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix\_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_limits.rpt
check_setup -verbose > $prefix\_check_setup.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $prefix\_summary.txt w]
puts $summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  $mode $place(setup_corner) $wns $tns $hold]
close $summary
stage_log [format "%s at %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $place(setup_corner) $wns $tns $hold]
