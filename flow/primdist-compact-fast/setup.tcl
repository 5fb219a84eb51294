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

# Floorplan: regions
# The reset synchronizers join the register block at the AXI pins, where
# the core reset reaches the ready outputs' axi_clk flops.
set regions [lmap entry $regions {
  expr {[lindex $entry 0] eq "south" ? {south {^u_(regs|core_reset|axi_reset)\.} {0.30 0.0 0.70 0.16}} : $entry}
}]

# Timing ECO on the routed layout
set eco(setup_margin) 10
set eco(hold_margin) 4
