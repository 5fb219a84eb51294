# primdist-compact layout settings

source [file join [file dirname [file normalize [info script]]] .. primdist setup.tcl]

# Floorplan: outline
# A rectangle of W by H, each on its own grid, sized for the utilization
# after the scan swap with spares and taps. The aspect may lie anywhere
# from aspect_min to aspect_max. The sizing keeps it at most aspect_max
# above the lowest one, which shortens the cross-die hops while the side
# edges still carry four slices' pins, and stops at die_max um2.
set floorplan(utilization) 55.0
set floorplan(aspect_min) 1.5
set floorplan(aspect_max) 2.0
set floorplan(aspect_sizing) 1.55
set floorplan(die_max) 14900.0
unset floorplan(notch_x) floorplan(notch_y)
# The rectangle that the sizing gave for release 1.4 is the compact's tile,
# which chips integrate and the compact's levels share, so it is fixed.
set floorplan(width) 149.040
set floorplan(height) 98.820

# Floorplan: macros
# Each band holds two columns of two. The inner column of each band holds
# the north pair and the outer column the south pair, flush with the core
# edge, and every macro faces its pins into the band's logic.
set macros(places) {
  {{^g_slice\[0\]\.}   R0 {0.25 * $W - $mw}       {$top - $mh}}
  {{^g_slice\[1\]\.}   R0 {$mx(0)}                 {$my(0) - $mh - $gap}}
  {{^g_slice\[3\]\.}   MY {$left}                  {$bottom}}
  {{^g_slice\[2\]\.}   MY {$mx(2)}                 {$my(2) + $mh + $gap}}
  {{^g_slice\[7\]\.}   MY {0.75 * $W}              {$top - $mh}}
  {{^g_slice\[6\]\.}   MY {$mx(4)}                 {$my(4) - $mh - $gap}}
  {{^g_slice\[4\]\.}   R0 {$right - $mw}           {$bottom}}
  {{^g_slice\[5\]\.}   R0 {$mx(6)}                 {$my(6) + $mh + $gap}}
  {{^u_table\.u_bank0\.} MY {0.5 * $W - 1.5 * $pitch} {$top - $mh}}
  {{^u_table\.u_bank1\.} R0 {$mx(8) + 2 * $pitch}   {$my(8)}}
}

# Floorplan: regions, in fractions of W and H (x0 y0 x1 y1)
set regions {}
for {set n 0} {$n < 4} {incr n} {
  set top [expr {1.0 - 0.25 * $n}]
  lappend regions [list slice$n "^g_slice\\\[$n\\\]\\.u_slice\\." \
    [list 0.0 [expr {$top - 0.25}] 0.28 $top]]
}
for {set n 4} {$n < 8} {incr n} {
  set bottom [expr {0.25 * ($n - 4)}]
  lappend regions [list slice$n "^g_slice\\\[$n\\\]\\.u_slice\\." \
    [list 0.72 $bottom 1.0 [expr {$bottom + 0.25}]]]
}
lappend regions {north {^u_(intake|spine_west|spine_east|master|table)\.} {0.31 0.76 0.69 1.0}}
lappend regions {centre {^u_counter\.} {0.36 0.20 0.64 0.55}}
lappend regions {south {^u_regs\.} {0.30 0.0 0.70 0.16}}

# Floorplan: pins
set pins(table) [file join [file dirname [info script]] pins.txt]

# Floorplan: supply bumps on M9
# Rows of pads alternate VDD and VSS across the whole core, row_pitch
# apart, so that each net's rows stand twice that apart.
set bumps(row_pitch) 14.0
unset bumps(east_row_pitch) bumps(east_x)

# Spare cells, by the grade's rule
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
# An island whose bin's logic centres in the macro field finds no free
# row within 30 um, so islands reach up to 45 um; each still takes the
# nearest free spot.
set spares(reach) 45.0
