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

# Floorplan: power grid
# The M9 straps are drawn m9_drawn wide about the centres of the compact's
# straps, so that its bump map stays. Rails that end at a macro's halo
# farther than feed_gap from the next strap of their net get a short M8
# strap, feed_width wide, from a via stack of feed_cuts cuts on the rail to
# the widened edge of the net's M9 strap over the macro, feed_clear short
# of the macro's pin stacks.
set grid(m9_drawn) 2.4
set grid(feed_gap) 6.0
set grid(feed_reach) 3.0
set grid(feed_overlap) 1.2
set grid(feed_width) 0.36
set grid(feed_clear) 0.1
set grid(feed_cuts) 2

# Clock tree
# The core reset synchronizer's second stage is clocked sync_lead ps ahead
# of the registers' mean arrival, through a buffer of one of sync_buffers.
# Port registers may lie 5% of the period (44.4 ps) from the mean. The
# grade's 33 ps gave the readies 24 ps of setup at sign-off, so the tree
# starts from a smaller lead, and the timing ECO takes the smallest that
# keeps sync_setup_target on the readies.
set cts(sync_register) {u_core_reset.stage_second$_DFF_PN0_}
set cts(sync_lead) 20.0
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
# The reset synchronizer's clock is trimmed to the latest arrival that
# leaves the ready outputs it gates sync_setup_target of setup at SS and
# sync_hold_target of hold at FF.
set eco(sync_outputs) {s_axi_awready s_axi_wready s_axi_arready}
set eco(sync_setup_target) 10.0
set eco(sync_hold_target) 10.0
set eco(setup_margin) 10
set eco(hold_margin) 4
