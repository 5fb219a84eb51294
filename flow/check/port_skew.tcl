# Port register skew

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../lib/layout.tcl
set setup_file [expr {[info exists ::env(SKEW_SETUP)] ? $::env(SKEW_SETUP) : "$script_dir/../primdist-compact/setup.tcl"}]
source [require_file $setup_file "layout settings"]
source $script_dir/../primdist-compact/port_timing.tcl

# Take the run's settings
set stage $::env(PNR_STAGE)
set def_file [require_file $::env(PNR_DIR)/$stage.def "$stage layout"]
set sdc_file [require_file $::env(PNR_SDC) "functional constraints"]
set report_file $::env(SKEW_REPORT)
set corners {SS TT FF}
set spef_files {}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  foreach corner $corners {
    set file [expr {$corner eq "SS" ? $::env(SKEW_SPEF) : [file join [file dirname $::env(SKEW_SPEF)] $corner.spef]}]
    dict set spef_files $corner [require_file $file "$corner parasitics"]
  }
}
set window_percent [expr {[info exists ::env(SKEW_WINDOW_PERCENT)] ? $::env(SKEW_WINDOW_PERCENT) : 5.0}]
if {![string is double -strict $window_percent] || $window_percent <= 0} {
  error "SKEW_WINDOW_PERCENT must be a positive number, not '$window_percent'"
}
file delete -force $report_file
file mkdir [file dirname $report_file]

set failures 0
set results {}

proc result {name passed text} {
  global failures results
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-22s %s" $word $name $text]
  lappend results $line
  puts $line
  flush stdout
}

# Read the layout at every sign-off corner
# The DEF is read because the layout tool writes a newer database schema
# than openroad reads. Sign-off also times the DEF.
read_timing_corners $corners
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

# Read or extract the parasitics
# SKEW_SPEF names the slow corner's file, and the other corners' files are
# read from beside it (TT.spef, FF.spef), as sign-off writes them. The kit's
# wire values must be sourced before an extraction, because they also set
# the via resistances (V1 to V8) that the extraction reads.
if {[dict size $spef_files] > 0} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics "read from [join [dict values $spef_files] {, }]"
} else {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile extracted port_skew.spef]
  write_spef $extracted
  foreach corner $corners {
    read_spef -corner $corner $extracted
  }
  file delete $extracted
  set parasitics "extracted with [file tail $platform/rcx_patterns.rules]"
}
read_sdc $sdc_file
stage_log "port skew: $def_file at [join $corners {, }] with $sdc_file, parasitics $parasitics"

# Find the registers of each clock
# Macros and registers that drive a clock are no sinks of the tree, so they
# stay out of the mean and are never port registers.
set sinks {}
set excluded {}
set masters {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling] > 0} {
    error "$name clocks [llength $falling] registers on its falling edge, which this check does not measure"
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $masters $master]} {
      dict set masters $master [[[ord::get_db] findMaster $master] isBlock]
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $out clocks]] > 0} {
        set drives_clock 1
      }
    }
    if {[dict get $masters $master] || $drives_clock} {
      dict set excluded [get_full_name $pin] 1
      continue
    }
    dict lappend sinks $name [get_full_name $pin]
  }
}
if {[dict size $sinks] == 0} {
  error "no clock reaches a register"
}
dict for {name clock_pins} $sinks {
  stage_log "port skew: $name reaches [llength $clock_pins] registers"
}

# Find the port registers
# A register is at a port when it captures a timed path from a data input,
# other than one bounded by set_max_delay, or when it starts a path to an
# output with an output delay. The output side follows the netlist, so a
# false path on some of a register's paths leaves it at the port. Sign-off
# leaves out registers listed under [[timing.offset]], which this check
# does not read. Each path end is read out at once, because a later timing
# query can free it.
set from_inputs {}
foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    lappend from_inputs [get_full_name [[$end target_clk_path] pin]]
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set output_ends {}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay]} {
    lappend output_ends [get_full_name [$end pin]]
  }
}
set timed_outputs {}
foreach port [lsort -unique $output_ends] {
  if {![dict exists $clock_sources $port]} {
    lappend timed_outputs $port
  }
}
set to_outputs {}
if {[llength $timed_outputs] > 0} {
  set to_outputs [lmap pin [get_fanin -to [get_ports $timed_outputs] -flat -startpoints_only] {get_full_name $pin}]
}
set sides {}
foreach pin $from_inputs {
  dict set sides $pin input
}
foreach pin $to_outputs {
  if {![dict exists $sides $pin]} {
    dict set sides $pin output
  } elseif {[dict get $sides $pin] eq "input"} {
    dict set sides $pin both
  }
}
stage_log "port skew: [llength [lsort -unique $from_inputs]] registers capture from inputs,\
  [llength [lsort -unique $to_outputs]] startpoints reach [llength $timed_outputs] timed outputs"

# Sort the port registers by clock
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set at_ports {}
set found {}
dict for {name clock_pins} $sinks {
  foreach pin $clock_pins {
    if {[dict exists $sides $pin]} {
      dict lappend at_ports $name $pin
      dict set found $pin 1
    }
  }
}
set unclocked {}
foreach pin [dict keys $sides] {
  if {[dict exists $registers $pin] && ![dict exists $excluded $pin] && ![dict exists $found $pin]} {
    lappend unclocked $pin
  }
}
set counts [lmap {name clock_pins} $at_ports {format "%s %d" $name [llength $clock_pins]}]
set text "[dict size $found] port registers ([join $counts {, }]), [llength $unclocked] on no clock"
if {[llength $unclocked] > 0} {
  append text ": [lrange $unclocked 0 3]"
}
result port_registers [expr {[dict size $found] > 0 && [llength $unclocked] == 0}] $text

# Measure every register's clock arrival
# Each register counts midway between its early and late arrival of the
# rising edge, and the mean is over all the clock's registers, not only
# those at ports. Arrivals count from time zero. A clock that rises later
# moves its mean and its registers alike, so the offsets still hold.
set lines {}
set ranked {}
foreach corner $corners {
  dict for {name clock_pins} $sinks {
    set arrival {}
    foreach pin $clock_pins {
      lassign [clock_pin_window $pin $name $corner] early late
      dict set arrival $pin [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

    # The window is the share of the period alone. Sign-off also grants at
    # least 30 ps, which is narrower than 5% of any period above 600 ps.
    set period [get_property [get_clocks $name] period]
    set window [expr {$window_percent / 100.0 * $period}]
    if {![dict exists $at_ports $name]} {
      lappend lines [format "%-9s %-6s %9d %8d %8.1f  %s" $name $corner [llength $clock_pins] 0 $mean \
        "no port registers"]
      continue
    }
    set offsets {}
    foreach pin [dict get $at_ports $name] {
      set offset [expr {abs([dict get $arrival $pin] - $mean)}]
      lappend offsets [list $offset $pin]
      lappend ranked [list [expr {$offset / $window}] $corner $name $pin [dict get $sides $pin] \
        [dict get $arrival $pin] $offset $window]
    }
    set offsets [lsort -real -decreasing -index 0 $offsets]
    lassign [lindex $offsets 0] offset pin
    set over 0
    foreach entry $offsets {
      if {[lindex $entry 0] > $window} {
        incr over
      }
    }
    lappend lines [format "%-9s %-6s %9d %8d %8.1f %9.2f %9.1f %5d  %s" $name $corner [llength $clock_pins] \
      [llength $offsets] $mean $offset $window $over $pin]
    result port_skew_${corner}_$name [expr {$offset <= $window}] \
      [format "%.3f ps from the mean %.1f ps at %s (%.1f ps), window %.1f ps (%.2f%% of %.2f ps), %d of %d over" \
        $offset $mean $pin [dict get $arrival $pin] $window $window_percent $period $over [llength $offsets]]
  }
  stage_log "port skew: measured the clock arrivals at $corner"
}

# Write the report
set stream [open $report_file w]
puts $stream "Port register skew on $def_file"
puts $stream "constraints $sdc_file, parasitics $parasitics"
puts $stream ""
puts $stream [format "%-9s %-6s %9s %8s %8s %9s %9s %5s  %s" clock corner registers at_ports mean_ps \
  offset_ps window_ps over worst_register]
foreach line $lines {
  puts $stream $line
}
puts $stream ""
puts $stream "worst ten port registers, by share of the window"
puts $stream [format "%6s %-6s %-9s %-6s %10s %9s %9s  %s" share corner clock side arrival_ps offset_ps window_ps \
  register]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry share corner name pin side arrival offset window
  puts $stream [format "%5.1f%% %-6s %-9s %-6s %10.2f %9.2f %9.2f  %s" [expr {100 * $share}] $corner $name $side \
    $arrival $offset $window $pin]
}
puts $stream ""
foreach line $results {
  puts $stream $line
}
set checks [llength $results]
puts $stream "[expr {$checks - $failures}] of $checks port skew checks passed"
close $stream
puts "[expr {$checks - $failures}] of $checks port skew checks passed, report in $report_file"
if {$failures > 0} {
  exit 1
}
