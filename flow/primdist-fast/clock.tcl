# primdist-fast clock tree

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/sync_clock.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)

# Read the placement at both corners
# The shift paths are timed at the functional clocks too, so that hold
# repair covers them.
read_timing_corners $timing_corners
read_db [require_file $out_dir/3_place.odb "placement database"]
set ::scan_enable_free 1
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)

# Take the macros' clock pins off the tree
# The tree builder would give the macros a tree of their own, with a
# latency unlike the registers'. They join the register tree afterwards.
set macro_insts [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macro_insts {
  foreach pin $cts(macro_clock_pins) {
    [$inst findITerm $pin] disconnect
  }
}
stage_log "disconnected [llength $cts(macro_clock_pins)] clock pins of [llength $macro_insts] macros"

# Count the gated nets
# The tree builder follows each clock through the clock gates and balances
# the gated branches against the rest. Listing the nets with -clk_nets makes
# each one a separate tree that is not balanced against the others.
set gated_nets {}
foreach inst [[block] getInsts] {
  if {[regexp -- $cts(gate_pattern) [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
stage_log "clock gates: [llength $gated_nets] gated nets"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew)
set_propagated_clock [all_clocks]

# Check that every gated net has a tree
set bare {}
foreach net $gated_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend bare [$net getName]
  }
}
stage_log "clock gates: [expr {[llength $gated_nets] - [llength $bare]}] of [llength $gated_nets] gated nets have a tree"
if {[llength $bare]} {
  error "gated nets without a tree: $bare"
}

# Hang each macro on the register tree
# A buffer near the macro's clock pins drives both of them. Its input joins
# the net above the nearest leaf buffer of core_clk, or the net above that,
# and it takes the size whose arrival at the pins is nearest the registers'
# mean at the balance corner. The macro's clock pins load it far more than a
# cluster of registers does.
proc clock_leaf_buffers {root} {
  set leaves {}
  set nets [list [[block] findNet $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      foreach load [$out getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && ![regexp -- $::cts(gate_pattern) [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets $out
    }
  }
  return $leaves
}

set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk $cts(balance_corner)]
set leaves [clock_leaf_buffers core_clk]
stage_log [format "core_clk has %d leaf buffers, mean insertion %.1f ps at %s" \
  [llength $leaves] $core_mean $cts(balance_corner)]
set halo_x [expr {$macros(halo_sites) * $site_width}]

# Centres of the supply straps on M9, which feed the rails below them
set supply_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire getDY] > [$wire getDX]} {
        lappend supply_straps [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] $net_name \
          [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
  }
}
set supply_straps [lsort -unique $supply_straps]

set macro_buffers {}
foreach inst $macro_insts {
  set pin_box [[$inst findITerm [lindex $cts(macro_clock_pins) 0]] getBBox]
  set pin_x [microns [$pin_box xMin]]
  set pin_y [microns [$pin_box yMin]]
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set clock_pins {}
  foreach pin $cts(macro_clock_pins) {
    [$inst findITerm $pin] connect $parent
    lappend clock_pins [get_pins [$inst getName]/$pin]
  }
  # The buffer stands midway between the two straps nearest the macro on
  # its pin side, one of each net, where the rails of both nets are fed,
  # and not at the rails' end at the halo: there the buffer's current, most
  # of what the rail carries, ran up to 9 um of VDD rail and gave the
  # layout's worst drop. With no such pair within strap_reach, it stands
  # just outside the halo.
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set box [$inst getBBox]
  set edge [expr {$side < 0 ? [microns [$box xMin]] - $halo_x : [microns [$box xMax]] + $halo_x}]
  set buffer_x [expr {$pin_x + $side * ($halo_x + 1.0)}]
  set outside {}
  foreach strap $supply_straps {
    lassign $strap x net_name y0 y1
    set distance [expr {$side * ($x - $edge)}]
    if {$distance >= 0 && $pin_y >= $y0 && $pin_y <= $y1} {
      lappend outside [list $distance $x $net_name]
    }
  }
  set outside [lsort -real -index 0 $outside]
  if {[llength $outside] >= 2} {
    lassign [lindex $outside 0] near_distance near_x near_net
    lassign [lindex $outside 1] far_distance far_x far_net
    if {$near_net ne $far_net && $far_distance <= $cts(macro_strap_reach)} {
      set buffer_x [expr {($near_x + $far_x) / 2}]
    }
  }
  set location [list $buffer_x $pin_y]
  set buffer [insert_buffer -buffer_cell [lindex $cts(macro_buffers) 0] -load_pins $clock_pins \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock]
  set buffer_inst [[block] findInst [get_full_name $buffer]]
  set input [$buffer_inst findITerm A]

  # Try each source net and size
  set best {}
  set best_gap 1e9
  foreach source [list $parent [net_above $parent]] {
    if {$source eq ""} {
      continue
    }
    $input disconnect
    $input connect $source
    foreach master $cts(macro_buffers) {
      $buffer_inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set arrival [clock_pin_arrival [lindex $clock_pins 0] $cts(balance_corner)]
      set gap [expr {abs($arrival - $core_mean)}]
      if {$gap < $best_gap} {
        set best [list $source $master $arrival]
        set best_gap $gap
      }
    }
  }
  lassign $best source master arrival
  $input disconnect
  $input connect $source
  $buffer_inst swapMaster [[ord::get_db] findMaster $master]
  lappend macro_buffers $buffer
  stage_log [format "macro %s: %s on %s at x %.3f um, clock at %.1f ps" \
    [plain_name [$inst getName]] $master [$source getName] $buffer_x $arrival]
}
estimate_parasitics -placement

# Balance axi_clk to the mean insertion delay of core_clk
# Buffers go in at the axi_clk port while each brings the means closer.
# Then the buffers take the sizes that close the rest, and one more buffer
# goes in if that is not enough.
set axi_port [[[block] findBTerm axi_clk] getBBox]
set axi_location [list [microns [$axi_port xMin]] [expr {[microns [$axi_port yMax]] + 2.0}]]
set estimate {estimate_parasitics -placement}
set gap [balance_gap axi_clk core_clk $cts(balance_corner) $estimate]
set balance_buffers {}
while {-$gap > $cts(balance_tolerance)} {
  set buffer [insert_buffer -buffer_cell $cts(balance_buffer) -net axi_clk -location $axi_location \
    -buffer_name axi_clk_balance -net_name axi_clk_balance]
  set next [balance_gap axi_clk core_clk $cts(balance_corner) $estimate]
  if {abs($next) > abs($gap)} {
    remove_buffers [list $buffer]
    {*}$estimate
    break
  }
  set gap $next
  lappend balance_buffers [[block] findInst [get_full_name $buffer]]
}

# Size the balance buffers, the last first
foreach inst [lreverse $balance_buffers] {
  if {abs($gap) <= $cts(balance_tolerance)} {
    break
  }
  set gap [size_to_balance $inst axi_clk core_clk $cts(balance_corner) $estimate $cts(balance_sizes)]
}
if {abs($gap) > $cts(balance_tolerance)} {
  set buffer [insert_buffer -buffer_cell $cts(balance_buffer) -net axi_clk -location $axi_location \
    -buffer_name axi_clk_balance -net_name axi_clk_balance]
  set inst [[block] findInst [get_full_name $buffer]]
  set next [size_to_balance $inst axi_clk core_clk $cts(balance_corner) $estimate $cts(balance_sizes)]
  if {abs($next) < abs($gap)} {
    set gap $next
    lappend balance_buffers $inst
  } else {
    remove_buffers [list $buffer]
    {*}$estimate
  }
}
set_dont_touch [concat $macro_buffers [lmap inst $balance_buffers {get_cells [$inst getName]}]]
stage_log [format "balance: %d buffers at axi_clk, mean insertion %.1f ps from core_clk's at %s" \
  [llength $balance_buffers] $gap $cts(balance_corner)]

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival.
read_sdc $::env(PNR_FUNC_SDC)
estimate_parasitics -placement
report_clock_trees $report_dir/4_cts_clocks_built "clock tree before repair"

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
unset_dont_use $repair(hold_cells)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(max_buffer_percent)
set_dont_use $repair(hold_cells)

# Buffer each input port that reaches logic
# Sign-off wants a buffer between every input port and the logic it feeds.
# Repair may take out the buffer that placement put at a port (core_rst_n,
# whose net then reaches the reset synchronizers' clear pins), so each input
# whose net reaches a cell other than a buffer gets one at its pin, held
# against later repair. The clock ports reach buffers.
set port_buffers {}
set core [[block] getCoreArea]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUFx|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$core xMin]] + 1.0), \
    [microns [$core xMax]] - 2.0)}]
  set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], [microns [$core yMin]] + 1.0), \
    [microns [$core yMax]] - 2.0)}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer]
  lappend port_buffers [get_cells [get_full_name $buffer]]
  stage_log [format "port buffer: %s reached logic without a buffer, one put at %.1f %.1f um" [$bterm getName] $x $y]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_trees $report_dir/4_cts_clocks "clock tree after repair"

report_utilization $report_dir/4_cts_utilization.txt cts
write_stage $out_dir 4_cts
