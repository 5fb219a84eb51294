# primdist-compact-lp port slacks

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../primdist-compact/outline.tcl
source $script_dir/../primdist-compact/port_timing.tcl
set_thread_count $threads

set stage $::env(PNR_STAGE)
set slack_file $::env(PORT_SLACKS)
set report_file $::env(PORT_REPORT)
set named_ports $::env(PORT_NAMES)
set align [expr {[info exists ::env(PORT_ALIGN)] ? $::env(PORT_ALIGN) : 1}]
set sdc_first [expr {[info exists ::env(PORT_SDC_FIRST)] && $::env(PORT_SDC_FIRST)}]

# Read the stage at both corners
# The constraints are read once the wires are known, as in the stage report,
# or before the parasitics with PORT_SDC_FIRST=1, as in the stage scripts.
# PORT_SPEF reads another extraction in place of the flow's own.
if {$stage ni {4_cts 5_route 6_final 7_recover 8_eco}} {
  error "port slacks need a built tree: $stage"
}
read_timing_corners $timing_corners
set ::clock_tree_built 1
read_db [require_file $::env(PNR_DIR)/$stage.odb "$stage database"]
if {$sdc_first} {
  read_sdc [require_file $::env(PNR_SDC) "functional constraints"]
}
source $platform/setRC.tcl
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef [require_file $::env(PORT_SPEF) "parasitics"]

  # Time the gates as sign-off's timer does
  # PORT_TIMER_HOOK holds the layout tool's settings for that, since its
  # own delay model reads some gates' hold differently (record Speed grade
  # of the compact derivative, run 40).
  if {[info exists ::env(PORT_TIMER_HOOK)] && $::env(PORT_TIMER_HOOK) ne ""} {
    source [require_file $::env(PORT_TIMER_HOOK) "timer settings"]
  }
} elseif {$stage eq "4_cts"} {
  set_wire_rc -clock -layer $cts(wire_layer)
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
if {!$sdc_first} {
  read_sdc [require_file $::env(PNR_SDC) "functional constraints"]
}

# Align the port delays, unless the run asks for the constraints as read
# PORT_ALIGN gives the sense of the move, so that a self-test can reverse it.
if {$align != 0} {
  align_port_delays $place(setup_corner) $align
} else {
  stage_log "port delays left as the constraints give them"
}

# Write the reference registers' clock arrivals
set stream [open $slack_file.new w]
set references {}
foreach delay [referenced_port_delays] {
  dict set references [dict get $delay reference] [dict get $delay clock]
}
dict for {pin clock} $references {
  foreach corner $timing_corners {
    lassign [clock_pin_window $pin $clock $corner] early late
    puts $stream [join [list reference $clock $pin $corner [format %.2f $early] [format %.2f $late]] \t]
  }
}

# Write every output's slack and every input's slack to each endpoint
proc path_ends {args} {
  if {[catch {sta::find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1} ends]} {
    return {}
  }
  return $ends
}

set counts {}
foreach corner $timing_corners {
  foreach side {max min} {
    foreach end [path_ends -to [all_outputs] -path_delay $side -scene $corner] {
      puts $stream [join [list output [get_full_name [$end pin]] $corner $side \
        [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]]] \t]
      dict incr counts output
    }
    foreach port [all_inputs -no_clocks] {
      foreach end [path_ends -from $port -path_delay $side -scene $corner] {
        puts $stream [join [list input [get_full_name $port] $corner $side \
          [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]] \t]
        dict incr counts input
      }
    }
  }
}
puts $stream end
close $stream
file rename -force $slack_file.new $slack_file
stage_log "port slacks: [dict get $counts output] output and [dict get $counts input] input path ends in $slack_file"

# Report the named ports' worst paths in full
set stream [open $report_file w]
close $stream
foreach name $named_ports {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach corner $timing_corners {
    foreach side {max min} {
      report_checks $direction $port -path_delay $side -scene $corner -format full_clock_expanded \
        -digits 2 >> $report_file
    }
  }
}
stage_log "full paths of [llength $named_ports] ports in $report_file"
