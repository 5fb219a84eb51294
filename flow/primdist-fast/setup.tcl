# primdist-fast layout settings

source [file join [file dirname [file normalize [info script]]] .. primdist setup.tcl]

# Floorplan: outline
# The grade fills the base's tile, so the outline is the base's as fixed
# at RTL freeze, whatever the netlist's area. Starting utilization after
# the scan swap may reach utilization_max.
set floorplan(width) 199.152
set floorplan(height) 99.900
set floorplan(utilization_max) 46.5

# Final layout
# The specified 3 mW per macro at 937.5 MHz, scaled with the clock
set final(macro_power) 0.0036

# Clock tree
# The core reset synchronizer's second stage is clocked sync_lead ps ahead
# of the registers' mean arrival.
set cts(sync_register) {u_core_reset.stage_second$_DFF_PN0_}
set cts(sync_lead) 20.0

# Floorplan: regions
# The reset synchronizers join the register block at the AXI pins, because
# the ready outputs pass their gates.
set regions [lmap entry $regions {
  expr {[lindex $entry 0] eq "south" ? {south {^u_(regs|core_reset|axi_reset)\.} {0.27 0.0 0.60 0.16}} : $entry}
}]
