# Shared procedures of the hand-off checks

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

set check_report [open $::env(HANDOFF_REPORT).new w]
set check_failures 0

proc check_item {name passed text} {
  set line [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  puts $::check_report $line
  puts $line
  flush stdout
  if {!$passed} {
    incr ::check_failures
  }
}

# Run a reader and return its messages, which a clean view leaves empty
proc quiet_read {command} {
  with_output_to_variable text $command
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

# Keep the report only when every item passed
proc check_finish {} {
  close $::check_report
  if {$::check_failures} {
    file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT).failed
    puts "$::check_failures items failed, see $::env(HANDOFF_REPORT).failed"
    exit 1
  }
  file rename -force $::env(HANDOFF_REPORT).new $::env(HANDOFF_REPORT)
}

# Read the netlist at one corner, for the timing views
proc read_netlist {netlist corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_verilog [require_file $netlist "netlist"]
  link_design $::design
  stage_log "read $netlist at $corner"
}
