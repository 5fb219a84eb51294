# Read back the constraints of one mode

source [file join [file dirname [file normalize [info script]]] check.tcl]

set mode $::env(HANDOFF_MODE)
set sdc_file [require_file $::env(HANDOFF_SDC) "$mode constraints"]
read_netlist $::env(HANDOFF_NETLIST) SS

set messages [quiet_read [list read_sdc $sdc_file]]
check_item sdc_reads [expr {![llength $messages]}] \
  "$sdc_file: [llength $messages] warnings or errors [lrange $messages 0 2]"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
check_item clocks [expr {$clocks eq {axi_clk core_clk}}] "$clocks"

check_finish
