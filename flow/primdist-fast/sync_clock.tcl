# Clock tree steps shared by the clock tree and routing stages

proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Rising arrival at a clock pin, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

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
