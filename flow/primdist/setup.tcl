# primdist layout settings

set design primdist
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $platform/lib/NLDM/$macro_master.lib
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty by corner
# The kit gives the RVT SIMPLE FF view a second name by a link, so each file
# is named with its release and read once.
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set timing_corners {SS FF}

proc corner_libraries {corner} {
  set folder $::platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $::lib_releases {
      lappend files [require_file $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release "$corner library"]
    }
  }
  lappend files $::macro_lib
  return $files
}

# Cells that repair must not add
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Floorplan: outline
# The die is an L in a W by H box with W = 2 H. The notch starts at
# notch_x W and notch_y H. W is a multiple of grid_x (site and M1 to M5
# pitches) and H of grid_y (a VDD and VSS rail pair).
set floorplan(utilization) 46.0
set floorplan(utilization_tolerance) 0.5
set floorplan(aspect) 2.0
set floorplan(notch_x) 0.70
set floorplan(notch_y) 0.60
set floorplan(core_margin) 1.080
set floorplan(grid_x) 0.432
set floorplan(grid_y) 0.540
set floorplan(tap_distance) 25.0

# Floorplan: macros
# Each macro's signal pins lie on M4 along its west edge in R0, so R0
# faces the pins west and MY faces them east. Halos are in sites and rows.
set macros(halo_sites) 20
set macros(halo_rows) 2
set macros(orientations) {R0 MY}
set macros(min_channel) 5.0

# An R0 macro starts one site further from its VDD strap than an MY macro.
# Its signal pins, 0.024 um wide at its west edge, then lie between two M5
# tracks: a via from M5 onto such a pin breaks spacing to the macro's M4
# supply stripes, which start 0.024 um beyond the pins.
set macros(strap_inset_sites) {R0 13 MY 12}

# The macro grid is 2.16 um from the die's origin, the least step that is on
# the row grid and puts every M4 signal pin on an M4 track (0.048 um pitch,
# offset 0.012). A pin off the tracks has no access point for the router.
set macros(y_grid) 2.160

# Each row: instance pattern, orientation, lower-left x and y. The
# expressions see W and H, the core edges (left, right, bottom, top), the
# macro size (mw, mh), the M9 strap pitch, the vertical gap between stacked
# macros and the places of the macros in the rows before them (mx(0) and
# my(0) for row 0, and so on). x is moved onto the strap pitch, so a macro that stands two
# pitches from another leaves a channel of 2 pitch - mw (13.24 um) and one
# pitch leaves 2.44 um back to back. y is moved to the nearest free place on
# the macro grid.
set macros(places) {
  {{^g_slice\[0\]\.}   R0 {0.25 * $W - $mw}      {$top - $mh}}
  {{^g_slice\[1\]\.}   R0 {$mx(0)}                {$my(0) - $mh - $gap}}
  {{^g_slice\[3\]\.}   R0 {$mx(0) - 2 * $pitch}   {$bottom}}
  {{^g_slice\[2\]\.}   R0 {$mx(2)}                {$my(2) + $mh + $gap}}
  {{^g_slice\[4\]\.}   MY {0.63 * $W}            {0.15 * $H}}
  {{^g_slice\[5\]\.}   R0 {$mx(4) + 2 * $pitch}   {$my(4)}}
  {{^g_slice\[6\]\.}   MY {$mx(4) + 3 * $pitch}   {$my(4)}}
  {{^g_slice\[7\]\.}   R0 {$mx(4) + 5 * $pitch}   {$my(4)}}
  {{^u_table\.u_bank0\.} MY {0.47 * $W - $pitch}   {$top - $mh}}
  {{^u_table\.u_bank1\.} R0 {$mx(8) + 2 * $pitch}   {$my(8)}}
}

# Floorplan: regions, in fractions of W and H (x0 y0 x1 y1)
# Members are the instances whose names match, and the unnamed logic whose
# named neighbours all lie in one region. The placer closes a region to
# every other cell, so the boxes leave free rows between them.
set regions {}
set slice_bottoms {0.0 0.12 0.30 0.48 0.60}
for {set n 0} {$n < 4} {incr n} {
  set top [expr {1.0 - 0.25 * $n}]
  lappend regions [list slice$n "^g_slice\\\[$n\\\]\\.u_slice\\." \
    [list 0.0 [expr {$top - 0.25}] 0.22 $top]]
}
for {set n 4} {$n < 8} {incr n} {
  set i [expr {$n - 4}]
  lappend regions [list slice$n "^g_slice\\\[$n\\\]\\.u_slice\\." \
    [list 0.62 [lindex $slice_bottoms $i] 1.0 [lindex $slice_bottoms [expr {$i + 1}]]]]
}
lappend regions {north {^u_(intake|spine_west|spine_east|master|table)\.} {0.27 0.76 0.60 1.0}}
lappend regions {centre {^u_counter\.} {0.35 0.20 0.60 0.55}}
lappend regions {south {^u_regs\.} {0.27 0.0 0.60 0.16}}

# The release and offset pipes run from each slice to the counter unit, so
# their registers stay out of the slice regions and spread along the way.
set region_free {\.u_slice\.(u_)?(rel|off|release|offset)}
set region_type INCLUSIVE
set region_passes 4
set region_max_fanout 24
set region_max_fill 85.0

# Floorplan: pins
set pins(table) [file join [file dirname [info script]] pins.txt]
set pins(hor_layers) {M4 M6}
set pins(ver_layers) {M5 M7}
set pins(corner_keepout) 2.0

# Floorplan: power grid
# Rails on M1 and M2, a mesh on M8 and M9, and via stacks from the rails
# and the macro pins (M4) up to M9. One strap of each net crosses every
# macro, because macros are placed on the M9 strap pitch. Every
# m8_rail_step-th rail of a net carries an M8 strap (2.7 um apart per net).
set grid(rail_width) 0.018
set grid(m8_width) 0.360
set grid(m8_rail_step) 5
set grid(m8_first_rail) {0 3}
set grid(m9_width) 1.600
set grid(m9_pitch) 10.800
set grid(m9_offset) 1.620
set grid(stack_cuts) 4
set grid(stack_cut_pitch) {0.098 0.098}
set grid(cut_pitch_m8_m9) {0.114 0.114}

# Floorplan: supply bumps on M9
# Bump rows alternate VDD and VSS. In a row, each pad sits midway between
# two M9 straps of its net, so the row feeds every strap of that net. Rows
# are row_pitch apart, and east_row_pitch apart over the east band (from
# east_x W, below the notch). Pads keep gap um to each other.
set bumps(pad) 12.0
set bumps(gap) 2.0
set bumps(row_pitch) 16.2
set bumps(east_row_pitch) 14.04
set bumps(east_x) 0.60
set bumps(layer) M9

# Routing layers
set layers(signal) M1-M7
set layers(signal_min) M2
set layers(signal_max) M7
set layers(clock_min) M4
set layers(supply) {M8 M9}
set layers(all) {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# Placement
set place(density) 0.60
set place(utilization_max) 52.0
set place(setup_corner) SS
set place(detailed) [expr {[info exists ::env(PNR_DETAILED_PLACE)] ? $::env(PNR_DETAILED_PLACE) : 1}]
set place(route_adjustment) 0.25

# Clock tree
# Clock wires are estimated on M5, whose resistance is well below the
# platform's clock value. The skew bound holds the tree builder to a balanced
# tree instead of spending skew on timing.
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
set cts(max_skew) 30
set cts(gate_pattern) {^ICG}
set cts(macro_clock_pins) {rclk wclk}
set cts(macro_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The axi_clk tree is delayed at its root until its mean insertion delay is
# within balance_tolerance of core_clk's. The last buffer takes one of the
# balance sizes.
set cts(balance_buffer) BUFx4_ASAP7_75t_L
set cts(balance_sizes) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(balance_tolerance) 5.0
set cts(balance_corner) SS

# Repair after the clock tree
# Hold is repaired at SS and FF. The hold buffers (HB*) that the platform
# bars are freed here, because every macro input needs about 50 ps.
set repair(setup_margin) 10
set repair(hold_margin) 10
set repair(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair(max_buffer_percent) 40

# Routing
# M2 keeps room for the cells' pin access and M4 for the macros' pins, and
# M6, the only horizontal layer over the macros, is cut least.
set route(adjustments) {M2 0.50 M3 0.30 M4 0.30 M5 0.20 M6 0.10 M7 0.10}
set route(setup_margin) 5
set route(hold_margin) 5
set route(end_iteration) 64
set route(time_limit) 2700

# Fill the rows with fillers of each threshold voltage, which the placer
# matches to the implants of the cells beside them
set route(fillers) {}
foreach vt $vt_flavours {
  lappend route(fillers) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Final layout
# The platform gives M8 and M9 no resistance; the drop analysis takes the
# extraction rules' values. The drop is estimated at TT, the corner that
# sign-off judges it at, with the bump map's feed points as sources and the
# specified 3 mW per macro.
set final(strap_resistance) {M8 8.4e-3 M9 8.9e-3}
set final(drop_corner) TT
set final(supply_volts) 0.70
set final(macro_power) 0.003

# Scan
set scan(chains) 16
set scan(length_spread) 1
set scan(synchronizers) {^u_core_reset\. ^u_axi_reset\. \.u_sync}
set scan(flop_pattern) {^SDF}
