# primdist-compact-lp procedures of the routed-layout stages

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

# Read sign-off's parasitics of the layout, one file a corner
# PNR_SIGNOFF_RC names the folder of a sign-off extraction of the stage
# read; without it the flow extracts its own.
proc read_stage_parasitics {} {
  if {[info exists ::env(PNR_SIGNOFF_RC)] && $::env(PNR_SIGNOFF_RC) ne ""} {
    foreach corner $::timing_corners {
      set spef [require_file $::env(PNR_SIGNOFF_RC)/$corner.spef "sign-off parasitics at $corner"]
      read_spef -corner $corner $spef
    }
    stage_log "parasitics: sign-off's extraction in $::env(PNR_SIGNOFF_RC)"
  } else {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    stage_log "parasitics: the flow's extraction"
  }
}

# Legalize the cells that the repair added or changed
# Cells that repair left as they were stay where they are.
proc legalize_changed {before} {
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
}

# Route again what the repair touched, check it and fill the rows
# $stage names the reports.
proc reroute_touched {before stage} {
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
  stage_log "$stage: $changed cells added, moved or changed, [llength $touched] nets touched, $destroyed wires taken out"
  global_route -end_incremental

  set report_dir $::env(PNR_REPORTS)
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $::route(end_iteration) \
    -droute_time_limit $::route(time_limit) -bottom_routing_layer $::layers(signal_min) \
    -top_routing_layer $::layers(signal_max) -verbose 1
  set check_file $report_dir/${stage}_drc_check.rpt
  detailed_route -check_only -output_drc $check_file
  set violations [regexp -all -line {^violation type:} [read_text $check_file]]
  stage_log "router violations: $violations"
  set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
  stage_log "antenna violations: $antennas"

  filler_placement $::route(fillers)
  global_connect
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS

  report_utilization $report_dir/${stage}_utilization.txt $stage
  set stream [open $report_dir/${stage}_violations.txt w]
  puts $stream "router_violations $violations antenna_violations $antennas ${stage}_cells_changed $changed"
  close $stream
}
