# Hand-off timing model of one mode at one corner

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set db_file [require_file $::env(HANDOFF_DB) "final database"]
set spef_file [require_file $::env(HANDOFF_SPEF) "$corner parasitics"]
set sdc_file [require_file $::env(HANDOFF_SDC) "$mode view constraints"]
set out_file $::env(HANDOFF_LIB)
set summary_file $::env(HANDOFF_SUMMARY)

# Name the library as its file, so that no two models of the modes and
# corners share a library name at the top
set library [file rootname [file tail $out_file]]

# Load this corner alone
# With a second corner loaded, the fast model takes the slow corner's
# clock-to-output times, which would hide hold misses at the top.
read_corner_libraries $corner
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
stage_log "read the $corner libraries, $db_file, $sdc_file and $spef_file"

# Record what the model is made from
set stream [open $summary_file w]
puts $stream [format "mode %s corner %s setup_wns_ps %.1f hold_wns_ps %.1f" \
  $mode $corner [worst_slack -max] [worst_slack -min]]
foreach clock {core_clk axi_clk} {
  puts $stream [format "clock %s corner %s mean_insertion_ps %.1f" $clock $corner [mean_clock_arrival $clock]]
}
close $stream
stage_log [read_text $summary_file]

write_timing_model -library_name $library -cell_name $design $out_file
stage_log "wrote $out_file, library $library"
