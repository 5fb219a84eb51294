# primdist-compact-lp layout settings

source [file join [file dirname [file normalize [info script]]] .. primdist-compact setup.tcl]

# Floorplan: outline
# The level takes the compact derivative's slot, so the rectangle is the
# compact's as built. Starting utilization after the scan swap, spares and
# taps may reach the compact's upper bound.
set floorplan(width) 149.040
set floorplan(height) 98.820
set floorplan(utilization_max) 55.0

# Hold margins by endpoint group
# Each group's margin is the +6 ps floor plus the worst amount by which the
# flow's extraction read its endpoints more optimistic than sign-off's
# parasitics at FF on the compact's layout, rounded up to half a
# picosecond. Input paths end at their unit's registers, whose margin is at
# least their interface's. The macro inputs take the +4.6 ps that sign-off's
# own list of endpoints gives for the order table's bank 1. Groups are
# matched on the capturing instance.
set endpoint_hold(uncertainty) 8
set endpoint_hold(base) 8.0
set endpoint_hold(clock_pins) {CLK wclk rclk}
set endpoint_hold(groups) {
  macro   {u_macro$}                        11.0
  slice   {^g_slice\[[0-7]\]\.}             9.5
  spine   {^u_spine_(west|east)\.}          9.5
  spare   {^spare_}                         9.5
  intake  {^u_intake\.}                     9.0
  counter {^u_counter\.}                    9.0
  table   {^u_table\.}                      8.5
  regs    {^u_regs\.}                       8.5
  master  {^u_master\.}                     8.5
}

# Repair after the clock tree and on the global routes
# The base margin holds the endpoints of no group and the outputs, which
# read no worse than +2.7 ps of difference near the floor. The clock tree
# stage keeps two picoseconds more for the routes to come.
set repair(hold_margin) 10.0
set route(hold_margin) 8.0

# Power recovery on the routed layout
# Every path with setup slack above recovery margin at SS may give up the
# rest, so the level keeps the +10 ps floor with 15 ps for the timing ECO.
set recover(percent) 100
set recover(setup_margin) 25

# Timing ECO on the routed layout
# On sign-off's parasitics the last hold pass aims at the +6 ps floor with
# a guard of one picosecond.
set eco(setup_margin) 15
set eco(hold_margin) 7.0

# Clock tree
# The compact's tree drew 2.93 mW, a third of the cells' power, and each
# BUFx12f leaf drew four times the internal power of a BUFx8 one. Without
# it the tree has more, smaller buffers: the flow's estimate at the clock
# tree fell from 2.90 to 2.70 mW on the workload's activity.
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The builder keeps back a reserve for what cells and routing add to the
# skew (46 ps on the repaired placement). Under the base's 30 ps limit that
# reserve took the whole limit, and the builder split the leaves into small
# clusters: 1,371 buffers, 2.89 mW at sign-off. A 50 ps limit, with no tree
# waiting for a later one to spare hold cells, gave 890 buffers and 0.44 mW
# less on the flow's estimate at the clock tree stage, at +38.9 ps of setup
# and +10.7 ps of hold at FF there.
set cts(max_skew) 50
set cts(options) {-no_tree_balance}
