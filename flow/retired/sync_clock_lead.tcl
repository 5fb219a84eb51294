# Retired: the early clock of the core reset synchronizer
#
# No stage sources this file and neither make nor CI reads it. Before the
# register-slave repair the AXI readies were ANDed with the core reset
# synchronizer's output, and the clock tree, routing and timing ECO stages of
# primdist-fast and primdist-compact-fast clocked that synchronizer ahead of
# the registers' mean with these procedures. The layouts of releases 1.3 to
# 1.5 of those levels ran them from commit a5c377c (release 1.5), whose
# checkout rebuilds those layouts; the repaired readies start at axi_clk
# flops and need none of it.
#
# From flow/primdist-fast/sync_clock.tcl and
# flow/primdist-compact-fast/eco.tcl of commit a5c377c.

# Clock the core reset synchronizer ahead of the mean
# Its second stage gates the AXI ready outputs, whose core_clk path has one
# core period less the 750 ps budget. A buffer drives its clock pin from the
# net above the buffer, or a net higher up, with the source and size whose
# arrival lies nearest sync_lead ps before the registers' mean. Arrivals
# further ahead than sync_max_lead, inside the port registers' window, are
# not taken. With no buffer given, one is inserted at the pin's leaf net.
# Returns the buffer.
proc clock_sync_early {buffer core_mean corner estimate} {
  set pin [get_pins $::cts(sync_register)/CLK]
  if {$buffer eq ""} {
    set name [get_full_name [insert_buffer -buffer_cell [lindex $::cts(sync_buffers) 0] -load_pins [list $pin] \
      -buffer_name sync_clock_buffer -net_name sync_clock]]
    set buffer [[block] findInst $name]
  }
  set input [$buffer findITerm A]
  set first [$input getNet]
  set target [expr {$core_mean - $::cts(sync_lead)}]
  set best {}
  set best_gap 1e9
  foreach source [list $first [net_above $first] [net_above [net_above $first]]] {
    if {$source eq ""} {
      continue
    }
    $input disconnect
    $input connect $source
    foreach master $::cts(sync_buffers) {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      {*}$estimate
      set arrival [clock_pin_arrival $pin $corner]
      set gap [expr {abs($arrival - $target)}]
      stage_log [format "reset synchronizer: %s on %s gives %.1f ps" $master [$source getName] $arrival]
      if {$core_mean - $arrival <= $::cts(sync_max_lead) && $gap < $best_gap} {
        set best [list $source $master $arrival]
        set best_gap $gap
      }
    }
  }
  if {![llength $best]} {
    error "no clock source for the reset synchronizer within $::cts(sync_max_lead) ps of the mean"
  }
  lassign $best source master arrival
  $input disconnect
  $input connect $source
  $buffer swapMaster [[ord::get_db] findMaster $master]
  {*}$estimate
  stage_log [format "reset synchronizer: %s on %s, clock at %.1f ps, %.1f ps before the mean %.1f ps at %s" \
    $master [$source getName] $arrival [expr {$core_mean - $arrival}] $core_mean $corner]
  return $buffer
}

# Worst slack of the paths to some ports at a corner
proc port_slack {ports kind corner} {
  set paths [find_timing_paths -to [get_ports $ports] -path_delay $kind -scene $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no $kind path to $ports at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Trim the reset synchronizer's clock on the routed layout
# The setup slack at the slow corner and the hold slack at the fast one of
# the ports behind the synchronizer are read on the extracted wires. Each
# candidate source and size then moves them by its change of arrival on the
# global routes, and the one whose smaller slack is largest is kept.
proc trim_sync_clock {buffer ports slow fast estimate} {
  set pin [get_pins $::cts(sync_register)/CLK]
  set setup [port_slack $ports max $slow]
  set hold [port_slack $ports min $fast]
  {*}$estimate
  set start_slow [clock_pin_arrival $pin $slow]
  set start_fast [clock_pin_arrival $pin $fast]
  set input [$buffer findITerm A]
  set first [$input getNet]
  set start [list $first [[$buffer getMaster] getName]]
  set best [list $first [[$buffer getMaster] getName] $setup $hold]
  foreach source [list $first [net_above $first] [net_above [net_above $first]]] {
    if {$source eq ""} {
      continue
    }
    $input disconnect
    $input connect $source
    foreach master $::cts(sync_buffers) {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      {*}$estimate
      set new_setup [expr {$setup - ([clock_pin_arrival $pin $slow] - $start_slow)}]
      set new_hold [expr {$hold + ([clock_pin_arrival $pin $fast] - $start_fast)}]
      if {min($new_setup, $new_hold) > min([lindex $best 2], [lindex $best 3])} {
        set best [list $source $master $new_setup $new_hold]
      }
    }
  }
  lassign $best source master new_setup new_hold
  $input disconnect
  $input connect $source
  $buffer swapMaster [[ord::get_db] findMaster $master]
  {*}$estimate
  stage_log [format "reset synchronizer: %s on %s, ready setup %.1f ps at %s and hold %.1f ps at %s, foreseen %.1f and %.1f ps" \
    $master [$source getName] $setup $slow $hold $fast $new_setup $new_hold]
}

# Trim the reset synchronizer's clock to the smallest lead
# Each candidate source and size moves the ready outputs' setup slack at the
# slow corner and hold slack at the fast one by its change of arrival on the
# global routes. The latest clock whose foreseen setup keeps sync_setup_target
# and hold keeps sync_hold_target is kept, since each picosecond of lead is
# port skew and costs hold. With none such, the largest smaller slack wins.
proc trim_sync_lead {buffer ports slow fast estimate} {
  set pin [get_pins $::cts(sync_register)/CLK]
  set setup [port_slack $ports max $slow]
  set hold [port_slack $ports min $fast]
  {*}$estimate
  set start_slow [clock_pin_arrival $pin $slow]
  set start_fast [clock_pin_arrival $pin $fast]
  set input [$buffer findITerm A]
  set first [$input getNet]
  set latest {}
  set balanced [list $first [[$buffer getMaster] getName] $setup $hold $start_slow]
  foreach source [list $first [net_above $first] [net_above [net_above $first]]] {
    if {$source eq ""} {
      continue
    }
    $input disconnect
    $input connect $source
    foreach master $::cts(sync_buffers) {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      {*}$estimate
      set arrival [clock_pin_arrival $pin $slow]
      set new_setup [expr {$setup - ($arrival - $start_slow)}]
      set new_hold [expr {$hold + ([clock_pin_arrival $pin $fast] - $start_fast)}]
      set candidate [list $source $master $new_setup $new_hold $arrival]
      if {$new_setup >= $::eco(sync_setup_target) && $new_hold >= $::eco(sync_hold_target)
          && (![llength $latest] || $arrival > [lindex $latest 4])} {
        set latest $candidate
      }
      if {min($new_setup, $new_hold) > min([lindex $balanced 2], [lindex $balanced 3])} {
        set balanced $candidate
      }
    }
  }
  set best [expr {[llength $latest] ? $latest : $balanced}]
  lassign $best source master new_setup new_hold arrival
  $input disconnect
  $input connect $source
  $buffer swapMaster [[ord::get_db] findMaster $master]
  {*}$estimate
  set mean [mean_clock_arrival core_clk $slow]
  stage_log [format "reset synchronizer: %s on %s, %.1f ps before the mean at %s, ready setup %.1f ps at %s and hold %.1f ps at %s, foreseen %.1f and %.1f ps%s" \
    $master [$source getName] [expr {$mean - [clock_pin_arrival $pin $slow]}] $slow $setup $slow $hold $fast \
    $new_setup $new_hold [expr {[llength $latest] ? "" : ", no candidate keeps both targets"}]]
}
