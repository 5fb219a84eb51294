# primdist-fast timing ECO on the routed layout

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/sync_clock.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)

proc timing_line {label} {
  set line [format "%s: setup WNS %.1f ps at %s" $label [worst_slack -max -scene $::place(setup_corner)] \
    $::place(setup_corner)]
  foreach corner $::timing_corners {
    append line [format ", hold WNS %.1f ps at %s" [worst_slack -min -scene $corner] $corner]
  }
  stage_log $line
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Each cell's master, place and nets, to find what the ECO touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

proc touched_nets {before after} {
  set nets [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lindex $state 2] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 2] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 2] {
        dict set nets $net 1
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Read the routed layout at both corners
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
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_line "routed layout, extracted"
set before [cell_states]

# Take out the fill and reopen the global routes
remove_fillers
global_route -start_incremental

# Repair setup, then hold at both corners, on the global routes
# Cells that repair leaves as they were stay where they are, so that only
# new and resized cells are legalized.
estimate_parasitics -global_routing
timing_line "global routes"
repair_timing -setup -setup_margin $eco(setup_margin)
unset_dont_use $repair(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $repair(max_buffer_percent)
set_dont_use $repair(hold_cells)
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again what the ECO touched
set after [cell_states]
set touched [touched_nets $before $after]
set destroyed 0
foreach net $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set changed [llength [lmap name [dict keys $after] {
  expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}
}]]
stage_log "eco: $changed cells added, moved or changed, [llength $touched] nets touched, $destroyed wires taken out"
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "global routes after repair"

detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter $route(end_iteration) \
  -droute_time_limit $route(time_limit) -bottom_routing_layer $layers(signal_min) \
  -top_routing_layer $layers(signal_max) -verbose 1
set check_file $report_dir/7_eco_drc_check.rpt
detailed_route -check_only -output_drc $check_file
set violations [regexp -all -line {^violation type:} [read_text $check_file]]
stage_log "router violations: $violations"
set antennas [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
stage_log "antenna violations: $antennas"

# Fill the rows and join the supplies
filler_placement $route(fillers)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_utilization $report_dir/7_eco_utilization.txt eco
set stream [open $report_dir/7_eco_violations.txt w]
puts $stream "router_violations $violations antenna_violations $antennas eco_cells_changed $changed"
close $stream
write_stage $out_dir 7_eco
