# Setup slack by unit

# Run from the project's root on a placed or routed stage database, with
# the functional SDC at the clock to judge. Each endpoint is counted once, in
# the first group whose pattern its pin name matches.
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/primdist/setup.tcl
source $script_dir/../flow/lib/layout.tcl
set_thread_count $threads

set database $::env(GROUPS_DB)
set out $::env(GROUPS_OUT)
set margin [expr {[info exists ::env(GROUPS_MARGIN)] ? $::env(GROUPS_MARGIN) : 0.0}]

# Read the stage at SS, a placement with ideal clocks and a routed stage
# on its built tree with extracted wires
set routed [expr {[info exists ::env(GROUPS_ROUTED)] && $::env(GROUPS_ROUTED)}]
read_corner_libraries $place(setup_corner)
read_db [require_file $database "stage database"]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc [require_file $::env(GROUPS_SDC) "functional constraints"]
source $platform/setRC.tcl
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set groups {
  {counter_unit  {^u_counter\.}}
  {intake        {^u_intake\.}}
  {slices        {^g_slice}}
  {ring_master   {^u_master\.}}
  {order_table   {^u_table\.}}
  {spine         {^u_spine}}
  {register_block {^u_regs\.}}
  {axi_ready     {^s_axi_(aw|w|ar)ready$}}
  {request_credit {^e[0-7]_rq_credit$}}
  {other_ports   {^[a-z0-9_]+(\[[0-9]+\])?$}}
  {other         {.}}
}

# Collect every endpoint below the margin, with its slack
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
foreach entry $groups {
  lassign $entry name pattern
  set count($name) 0
  set worst($name) ""
  set start($name) ""
}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach entry $groups {
    lassign $entry name pattern
    if {[regexp -- $pattern $pin]} {
      incr count($name)
      if {$worst($name) eq "" || $slack < $worst($name)} {
        set worst($name) $slack
        set start($name) "[get_full_name [get_property $path startpoint]] -> $pin"
      }
      break
    }
  }
}

# Write one line a group
set stream [open $out w]
puts $stream [format "# endpoints with setup slack below %.1f ps at %s, of %d timed; worst path of each group" \
  $margin $place(setup_corner) [llength [all_registers -data_pins]]]
foreach entry $groups {
  set name [lindex $entry 0]
  set text [expr {$worst($name) eq "" ? "-" : [format "%.1f" $worst($name)]}]
  puts $stream [format "%-15s %6d  %8s  %s" $name $count($name) $text $start($name)]
}
close $stream
puts [read_text $out]
