# primdist-compact-lp hold slacks

set script_dir [file dirname [file normalize [info script]]]
set compact_dir [file normalize $script_dir/../primdist-compact]
source $compact_dir/setup.tcl
source $compact_dir/../lib/layout.tcl
source $compact_dir/outline.tcl
source $compact_dir/port_timing.tcl
set_thread_count $threads

set database $::env(HOLD_DB)
set slack_file $::env(HOLD_SLACKS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set timer_hook [expr {[info exists ::env(HOLD_TIMER_HOOK)] ? $::env(HOLD_TIMER_HOOK) : ""}]
if {$corner ni $timing_corners} {
  error "no such timing corner: $corner"
}
if {$timer_hook ne "" && $spef eq ""} {
  error "timer settings are read only with sign-off's parasitics, the flow's extraction keeps the timer's default"
}

# Read the layout at both corners
# The constraints follow the parasitics, and the port delays are aligned
# on them, as in the stage report. HOLD_SPEF reads another extraction in
# place of the flow's own.
read_timing_corners $timing_corners
set ::clock_tree_built 1
read_db [require_file $database "layout database"]
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef [require_file $spef "parasitics"]
  set parasitics $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "the flow's extraction"
}

# Read sign-off's timer settings, where asked
if {$timer_hook ne ""} {
  source [require_file $timer_hook "timer settings"]
  set gate_model "timer settings of $timer_hook"
} else {
  set gate_model "the timer's default, which switches the inputs of a gate that carry one signal together"
}
stage_log "parasitics: $parasitics, gate model: $gate_model"

read_sdc [require_file $::env(HOLD_SDC) "functional constraints"]
align_port_delays $place(setup_corner)

# Worst hold path to each endpoint
# Each entry holds the slack, the start point and the endpoint pin. An
# endpoint can sit in more than one path group, so the least slack wins.
proc worst_hold {args} {
  set worst {}
  foreach end [sta::find_timing_paths {*}$args -path_delay min -scene $::corner -endpoint_path_count 1] {
    set pin [$end pin]
    set endpoint [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_full_name [get_property $end startpoint]] $pin]
    }
  }
  return $worst
}

# Interfaces by port name
proc port_group {direction name} {
  if {[string match pa_* $name]} {
    return ${direction}_pa
  }
  if {[regexp {^e[0-9]+_} $name]} {
    return ${direction}_engine
  }
  if {[string match s_axi_* $name]} {
    return ${direction}_axi
  }
  return ${direction}_other
}

# Capturing units by instance name, first match wins
set units {
  {^g_slice\[[0-9]+\]\.u_slice\.} slice
  {^u_intake\.}                   intake
  {^u_spine_(west|east)\.}        spine
  {^u_master\.}                   master
  {^u_table\.}                    table
  {^u_counter\.}                  counter
  {^u_regs\.}                     regs
  {^u_(core|axi)_reset\.}         reset_synchronizer
  {^spare_[0-9]+_flop_}           spare
}

# Endpoint groups inside the block
proc pin_group {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]] && [get_property $pin lib_pin_name] eq "ENA"} {
    return clock_gate
  }
  set instance [get_full_name [$pin instance]]
  foreach {pattern unit} $::units {
    if {[regexp -- $pattern $instance]} {
      return $unit
    }
  }
  error "no endpoint group for [get_full_name $pin]"
}

set rows {}
set counts {}

# Collect the outputs
stage_log "hold at $corner: outputs"
dict for {port worst} [worst_hold -to [all_outputs] -group_path_count 10000000] {
  set group [port_group output $port]
  lappend rows [list $port $group {*}[lrange $worst 0 1]]
  dict incr counts $group
}

# Collect the inputs, each at its worst path to any endpoint
stage_log "hold at $corner: inputs"
set untimed {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set least {}
  dict for {endpoint worst} [worst_hold -from $port -group_path_count 1] {
    lassign $worst slack
    if {$least eq "" || $slack < [lindex $least 0]} {
      set least [list $slack $endpoint]
    }
  }
  if {$least eq ""} {
    lappend untimed $name
    continue
  }
  set group [port_group input $name]
  lappend rows [list $name $group {*}$least]
  dict incr counts $group
}
stage_log "inputs without a hold path: [join $untimed {, }]"

# Collect the endpoints inside the block
# Only paths launched inside the block count here, from the clock pins of
# the registers and the macros. Paths from the inputs are counted at their
# ports above.
stage_log "hold at $corner: endpoints launched inside the block"
dict for {endpoint worst} [worst_hold -from [all_registers -clock_pins] -group_path_count 10000000] {
  lassign $worst slack other pin
  if {[$pin is_top_level_port]} {
    continue
  }
  set group [pin_group $pin]
  lappend rows [list $endpoint $group $slack $other]
  dict incr counts $group
}

# Write every endpoint's slack
# The last column is the worst path's start point, or an input's endpoint.
set stream [open $slack_file.new w]
puts $stream "# hold at $corner, func mode: database $database, parasitics $parasitics, gate model $gate_model"
puts $stream [join {endpoint group slack_ps other_end} \t]
foreach row $rows {
  lassign $row endpoint group slack other
  puts $stream [join [list $endpoint $group [format %.2f $slack] $other] \t]
}
puts $stream [join [list end [llength $rows]] \t]
close $stream
file rename -force $slack_file.new $slack_file
dict for {group count} $counts {
  stage_log "hold at $corner: $group $count endpoints"
}
stage_log "hold slacks of [llength $rows] endpoints in $slack_file"
