# Read back the parasitics of one corner

source [file join [file dirname [file normalize [info script]]] check.tcl]

set corner $::env(HANDOFF_CORNER)
set spef_file [require_file $::env(HANDOFF_SPEF) "$corner parasitics"]
read_netlist $::env(HANDOFF_NETLIST) $corner

set messages [quiet_read [list read_spef $spef_file]]
check_item spef_reads [expr {![llength $messages]}] \
  "$spef_file: [llength $messages] warnings or errors [lrange $messages 0 2]"

# Require parasitics on every driver of a net with a load
# Inputs that the design ignores, and outputs of the macros and adders that
# nothing reads, have no wire and stay out of the file.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.} \
        $text -> unannotated listed partial]} {
  error "unread annotation report: [string range $text 0 200]"
}
set loaded {}
set dangling 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads || ![llength $pin]} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
set nets [llength [get_nets -quiet *]]
check_item annotated [expr {![llength $loaded] && $partial == 0 && $unannotated == $dangling}] \
  [format "%d nets, %d drivers without parasitics (%d drive no load), %d in part, %d with a load %s" \
    $nets $unannotated $dangling $partial [llength $loaded] [lrange $loaded 0 4]]

check_finish
