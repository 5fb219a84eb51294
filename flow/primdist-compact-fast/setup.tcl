# primdist-compact-fast layout settings

source [file join [file dirname [file normalize [info script]]] .. primdist-compact setup.tcl]

# Floorplan: outline
# The level takes the compact derivative's slot, so the rectangle is the
# compact's as built, whatever the netlist's area. Starting utilization
# after the scan swap, spares and taps included, may reach utilization_max.
set floorplan(width) 149.040
set floorplan(height) 98.820
set floorplan(utilization_max) 55.5

# Final layout
# The specified 3 mW per macro at 937.5 MHz, scaled with the clock
set final(macro_power) 0.0036

# Clock tree
# The core reset synchronizer's second stage is clocked sync_lead ps ahead
# of the registers' mean arrival, through a buffer of one of sync_buffers.
# Port registers may lie 5% of the period (44.4 ps) from the mean.
set cts(sync_register) {u_core_reset.stage_second$_DFF_PN0_}
set cts(sync_lead) 33.0
set cts(sync_max_lead) 40.0
set cts(sync_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# Floorplan: regions
# The reset synchronizers join the register block at the AXI pins, because
# the ready outputs pass their gates.
set regions [lmap entry $regions {
  expr {[lindex $entry 0] eq "south" ? {south {^u_(regs|core_reset|axi_reset)\.} {0.30 0.0 0.70 0.16}} : $entry}
}]

# Timing ECO on the routed layout
# The reset synchronizer's clock is trimmed between the setup and hold of
# the ready outputs that it gates.
set eco(sync_outputs) {s_axi_awready s_axi_wready s_axi_arready}
set eco(setup_margin) 10
set eco(hold_margin) 4
