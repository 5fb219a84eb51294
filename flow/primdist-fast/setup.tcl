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

# Clock tree: macro clock buffers
# A macro's clock buffer draws most of the current of the rail it stands
# on. At the rails' end beside the halo, up to 9 um from the strap that
# feeds them, it gave the worst drop on VDD at sign-off (2.05% and 2.048%
# on two layouts, at table bank 1 and slice 1's macro). The clock stage
# puts it midway between the nearest VDD and VSS straps on the macro's pin
# side, if both lie within macro_strap_reach of the halo.
set cts(macro_strap_reach) 12.0

# Floorplan: regions
# The reset synchronizers join the register block at the AXI pins, where
# the core reset reaches the bit synchronizer in front of the ready outputs.
set regions [lmap entry $regions {
  expr {[lindex $entry 0] eq "south" ? {south {^u_(regs|core_reset|axi_reset)\.} {0.27 0.0 0.60 0.16}} : $entry}
}]

# Timing ECO on the routed layout
set eco(setup_margin) 10
set eco(hold_margin) 4

# Spare cells
# Islands of eleven cells, 32 of them, make about 1% of the placed
# instances. Each bin of the core gets one island where it holds at least
# least_share of the mean bin's logic, and the rest go to the densest bins.
# Islands keep macro_clearance from every macro, so that none lands in a
# macro channel.
set spares(islands) 32
set spares(cells) {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buffer BUFx4_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(bin) 25.0
set spares(least_share) 0.25
set spares(macro_clearance) 6.0
set spares(reach) 30.0
