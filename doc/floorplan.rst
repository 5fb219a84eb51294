Floorplan
=========

The primitive distributor is laid out flat as an L inside a box W wide and
H tall, with W = 2 H. The command processor's tile takes the north-east
corner from 0.7 W and 0.6 H, and the notch holds no rows, cells, wires, grid
shapes or pins. Data enters at the north edge, fans out over two spine
branches to the slices on the west and east edges, and the ordered requests
gather at the counter unit in the centre. The floorplan follows that flow.

You build it with ``make floorplan`` and place it with ``make place``. The
settings are in ``flow/primdist/setup.tcl`` and the pin order in
``flow/primdist/pins.txt``. Every size below is recomputed by the
floorplan script from the synthesized netlist, so the figures in this
document are the plan's estimates.

Outline
-------

The die is sized for 46% utilization of the L's core, counting standard
cells, taps and macros, after the scan flops are swapped in and before
placement. The core is the die inset by 1.08 um (four rows, twenty sites)
on every side, including the notch edges. For a rectilinear polygon inset
by m, the core area is A - P m + 4 m^2, where A and P are the die's area and
perimeter, because the L has five convex corners and one concave corner.

The script makes a first outline from the netlist's area, runs the scan
swap, and sizes the outline again from the swapped area. It starts from an
estimate and grows H in steps of 0.54 um (one VDD and VSS rail pair) until
the cells, the macros and an estimate of the taps fill at most 46% of the
core. W is 2 H rounded to 0.432 um, the common multiple of the site width
(0.054 um) and the M1 to M5 pitches. The notch corner is rounded to the
site and rail grid.

With the plan's figures the sizing works out as follows.

========================================  ==============
Item                                      Area (um2)
========================================  ==============
Standard cells with scan flops            about 7,300
Ten macros, 8.36 um by 33.6 um            2,809
Taps and end caps                         about 120
Total                                     about 10,230
Core at 46%                               about 22,240
========================================  ==============

The L's die is 0.88 W H = 1.76 H^2, so H is about 112 um and W about 224
um. The synthesized netlist is smaller than the plan. At ``ORQ_DEPTH`` = 8 it
has 4,802 um2 of cells after the swap, and gives a die of 199.152 um by
99.900 um, with the notch from x = 139.428 um and y = 59.940 um, at 45.74%.
The floorplan report ``build/pnr/reports/2_floorplan_utilization.txt``
gives the figure after the swap and the taps, and the target check holds it
to 46% within 0.5 points.

Regions
-------

Each unit is kept together by a region. Members are found by instance
name, and unnamed logic joins the region whose named neighbours all lie in
it. The placer closes a region's rows to all other cells, so the boxes
leave free rows between them for logic that joins units. The regions only
guide global placement. They are removed before design repair, because
hold and repair buffers must reach the macro channels inside the slices.

==============  ============================  =================================
Region          Box (fractions of W and H)    Members
==============  ============================  =================================
slice0..slice3  x 0 to 0.22, one quarter of   ``g_slice[N].u_slice``, north to
                H each                        south
slice4..slice7  x 0.62 to 1, y 0, 0.12,       ``g_slice[N].u_slice``, south to
                0.30, 0.48, 0.60              north
north           x 0.27 to 0.60, y 0.76 to 1   ``u_intake``, ``u_spine_west``,
                                              ``u_spine_east``, ``u_master``,
                                              ``u_table``
centre          x 0.35 to 0.60, y 0.20 to     ``u_counter``
                0.55
south           x 0.27 to 0.60, y 0 to 0.16   ``u_regs``
==============  ============================  =================================

The east stripes are unequal because the row of four macros takes half of
the rows of slices 5 and 6. The release and offset pipes of each slice are
left out of the slice regions, so that their stages spread along the way to
the counter unit. The floorplan stage writes the fill of every region to
``2_floorplan_regions.txt`` and stops if one is over 85%.

Macros
------

All signal pins of ``fakeregfile_128x64`` lie on M4 along its west edge in
R0, so only R0 (pins west) and MY (pins east) are used, and the pin edge
faces the logic that uses it. M5 to M7 pass over the macros.

==================  ===========  ==========================================
Macros              Orientation  Place
==================  ===========  ==========================================
FIFOs of slices     R0           column at the inner edge of the west band,
0 and 1                          top flush with the core
FIFOs of slices     R0           column one macro and one channel further
2 and 3                          west, bottom flush with the core
FIFOs of slices     MY, R0, MY,  one row at 0.15 H from 0.63 W, two pairs
4 to 7              R0           that face each other across a channel
Table banks 0, 1    MY, R0       facing each other across a channel, top
                                 flush with the core near 0.47 W
==================  ===========  ==========================================

Each macro's x is moved onto the M9 strap pitch (10.8 um), so that one VDD
and one VSS strap cross it, and its y to the nearest free place on a grid
of 2.16 um, which is on the row grid and puts every M4 pin on a track. A
macro that the table puts flush with the core therefore stands up to one
grid step inside it. An R0 macro stands one site further west of its strap
than an MY macro, so that no M5 track crosses its pins (see Routing). A
channel between two facing pin edges is then 2 x 10.8 - 8.36 - 0.054 =
13.19 um, of which about 11 um has rows. That holds about five hold buffers for each of the 80 timed inputs
of both macros (wdata, waddr, raddr, wen, ren) with room to spare, because
every macro input needs about 50 ps of hold at every corner. The wmask
inputs are tied high and need none.

The halo is 20 sites (1.08 um) at the sides and two rows (0.54 um) below,
and its top and right edges are rounded out to the row and site grid. The
rows under the halo are cut, and every row piece gets an end cap at both
ends, so the short rows in the channels are tapped too.

Pins
----

``pins.txt`` lists each edge's pins in order, with the span of the edge
that a group takes. West and east pins alternate between M4 and M6, north
and south pins between M5 and M7.

=======  ===========================  ====================================
Edge     Span                         Pins
=======  ===========================  ====================================
West     one quarter of H per engine  engines 0 (north) to 3 (south), each
                                      with its wk, rq and of groups
East     0.15 H per engine, below     engines 4 (south) to 7 (north)
         the notch
North    0.20 W to 0.40 W             ``pa_valid``, ``pa_desc``, ``pa_ready``
South    0.27 W to 0.63 W             ``scan_in``, AXI4-Lite write channels,
                                      ``core_clk``, ``axi_clk``, resets,
                                      ``scan_en``, read channels,
                                      ``scan_out``
=======  ===========================  ====================================

The notch edges carry no pins. The floorplan stops if the table misses a
port or names one twice.

Power grid
----------

Signals route on M1 to M7. The supply uses M1 and M2 rails along the rows
and a mesh on M8 and M9.

=========  ============================================================
Layer      Shapes
=========  ============================================================
M1, M2     rails, 0.018 um, on every row edge
M8         straps 0.36 um wide, centred on every fifth rail of their net,
           so each net has one every 2.7 um
M9         straps 1.6 um wide, 10.8 um apart per net, VDD and VSS 5.4 um
           apart
Stacks     from each M2 rail and each macro M4 supply pin up to every M9
           strap of its net that crosses it, one row of at most four cuts
           (pdngen places a single V5 cut)
=========  ============================================================

The M8 straps are narrow on purpose. A stack from a rail to M9 passes the
M8 level, so an M8 strap must never cover a rail of the other net, and at
0.36 um a strap clears the other net's stacks on the rails 0.27 um to
either side. Note that pdngen cannot draw these straps itself, because it
takes a horizontal strap layer for the one that feeds the rails and stops
on the rows between macros (PDN-0179). The script draws the M8 straps by
database calls, stops them 0.2 um short of the macros, and leaves the
vias to pdngen. Via cuts from the rails stand 0.098 um apart, above the
0.078 um that V6 needs, and M8 to M9 cuts 0.114 um apart.

Bumps
-----

The static IR target is 2% of the supply per rail, with 3 mW per macro. The
IR check is fed on M9 from an assumed bump map, which the floorplan stage
writes to ``build/pnr/primdist.bumps.toml`` as ``[power]`` sources for the
sign-off configuration, as a plain table of net, layer, x and y to
``build/pnr/primdist.bumps.txt``, and as a list of pads to
``2_floorplan_bumps.txt``. You copy the sources into the sign-off
configuration with ``make power-map`` after a floorplan change, because
sign-off checks that the committed copy equals the built one.

The bumps stand in rows that alternate VDD and VSS. In a row, each pad sits
midway between two M9 straps of its net, over a strap of the other net, so
it covers both straps of its net, and the pads of one row feed every strap
of their net.

===============  ======================================================
Item             Value
===============  ======================================================
Pad              12 um square, at least 2 um from any other pad
Pitch per rail   21.6 um in x (two strap pitches) and 32.4 um in y; the
                 rows are 16.2 um apart
East band        21.6 um in x and 28.08 um in y per rail (rows 14.04 um
                 apart) from 0.6 W and below the notch, where slices 4 to
                 7 and their macros draw about 4 W/mm2
Edge pads        a strap that no pad of its row reaches, at the east edge
                 or beside the notch, gets a pad of its own inside the core
Keep-out         no bump centre within a quarter pad of the core edge or
                 the notch
Feed points      seven on every strap of the net under a pad, spread over
                 the pad's length
===============  ======================================================

On the present floorplan this gives 27 VDD and 24 VSS bumps, of which 8 and
6 lie over the east band, with 357 and 336 feed points. VDD has three pads
more because its straps include one at the east edge and one beside the
notch that no row pad reaches.

Sign-off turns each feed point into a square of the strap's width. A single
point on each strap reads about twice the drop of the real pad on the thin
M9, so the points cover the strap under the whole pad.

The first bump map had 16 um pads, 36 um per rail (25 um over the east band),
the VSS lattice shifted by half a pitch, and one feed point on each strap at
the pad's centre. The shift cost VSS its row along the north edge, so VSS had
18 feed points against 32 for VDD. The M9 straps over four macros on VDD and
six on VSS had no feed point over the macro. Those straps get no M8 straps,
which stop at the macros, so such a macro drew its 3 mW along one 1.6 um M9
strap from the macro's ends. The worst points were at such macros: the FIFO
macro of slice 3 on VDD (46.1 mV) and that of slice 0 on VSS (69.4 mV).

====================================  ========  ========
Static drop at TT                     VDD       VSS
====================================  ========  ========
Flow estimate, first bump map         4.36%     7.84%
Sign-off, first bump map              6.58%     9.92%
Flow estimate, present bump map       2.14%     1.61%
Sign-off, present bump map            1.60%     1.11%
====================================  ========  ========

With the present map every macro is within 9 mV (1.3%) in the flow
estimate and within 5.3 mV (0.75%) in sign-off. The worst points are now
cells on the rails in the macro channels, mainly the buffers that drive the
macros' clock pins, at about 27 uW each; in sign-off, 11.2 mV on VDD at
(140.6, 47.3) and 7.8 mV on VSS at (88.0, 97.2). A channel's rail reaches
one stack of its net, so it is fed from one side along up to 9 um of
0.018 um M1 and M2. M8 straps on every third rail of a
net instead of every fifth changed the worst drop by less than 0.1 mV, so
the M8 straps are unchanged.

Placement
---------

Placement is timing-driven global placement with ``constraints/func.sdc``
at the slow corner (SS), then the scan stitch, an incremental global
placement with the chains, the split of shared tie cells, a buffer on each
port, ``repair_design`` and detailed placement. ``PNR_DETAILED_PLACE=0``
leaves detailed placement out for CI. The timing reports use estimated parasitics, one run for each
mode:

================================  =============================================
Report                            Contents
================================  =============================================
``3_place_func_setup.rpt``        worst setup paths in func
``3_place_shift_setup.rpt``       worst setup paths in shift
``3_place_timing.txt``            WNS, TNS and hold in both modes, placed
                                  utilization, global route overflow
``3_place_congestion.rpt``        gcell edges over the adjusted capacity
================================  =============================================

The target at this stage is a placed WNS at SS of no worse than 5% of
1066.67 ps (-53 ps) in both modes, with scan flops, clock gates, OCV and
uncertainty. The global route runs with ``-allow_congestion`` and a layer
adjustment of 0.25, so its overflow count is against the reduced capacity.

Clock tree
----------

You build the clock trees with ``make cts``. The script is
``flow/primdist/clock.tcl`` and its settings are under "Clock tree" in
``setup.tcl``. The tree builder builds both trees from their ports at the
south edge, follows ``core_clk`` through all 142 clock gates and balances
the gated branches against the rest, with the skew bounded to 30 ps. The
plan's placed trunk is not used: a trunk needs the tree builder to take
the trunk's tap nets and every gated net as separate roots, and it then
balances none of them against the others. On this netlist that spread the
registers of ``core_clk`` over 210 ps, against 60 ps for the single tree,
derates included.

Clock wires are estimated with the resistance of M5 rather than the
platform's clock value. The script then does the following.

* It takes the macros' clock pins off ``core_clk`` before the tree is built
  and hangs each macro on the register tree afterwards, through a buffer
  near its clock pins. The buffer's input joins the net above the nearest
  leaf buffer, or the net above that, and it takes the size whose arrival
  is nearest the registers' mean.
* It delays ``axi_clk`` at its port with buffers until its mean insertion
  delay is within 5 ps of that of ``core_clk`` at SS, as far as the buffer
  sizes allow. The route stage sizes these buffers again on the global
  routes.
* It reads ``constraints/func.sdc`` again with ``clock_tree_built`` set, so
  that the port budgets count from the registers' mean arrival, and with
  ``scan_enable_free`` set, so that hold repair covers the shift paths.
* It repairs setup and then hold at SS and FF, with the hold buffers
  (HB1 to HB4) freed for that step alone, and legalizes.

All port registers are on ungated leaves of the netlist, and the tree
keeps them there, because it copies no clock gate.

==================  ============================  ============================
Clock               Mean insertion delay at SS    Spread at SS, derates
                    and FF after routing          included
==================  ============================  ============================
``core_clk``        220 ps, 132 ps                62 ps
``axi_clk``         233 ps, 138 ps                32 ps
==================  ============================  ============================

The two means agree within about 6 ps on the placement estimate and 4 ps
on the global routes. On the extracted route ``axi_clk`` comes about 13 ps
later, because extraction shortens the long wires of the larger tree more
than the estimates do. About 2,900 hold buffers go in at the tree and route
stages, most of them in the macro channels.

Routing
-------

You route the design with ``make route`` and finish it with ``make final``,
which writes ``build/pnr/6_final.def``, ``6_final.v``, ``6_final.gds`` and
the sign-off copy of the bump map. The scripts are ``route.tcl`` and
``finish.tcl``, and the settings are under "Routing" and "Final layout" in
``setup.tcl``.

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps half
of M2 for the cells' pin access and 30% of M3 and M4, where the macro pins
are, and cuts M5 to M7 by 20% and 10%, because M6 is the only horizontal
layer over the macros and carries most of the traffic across the macro
columns. After global routing the script balances ``axi_clk`` again,
repairs setup and hold on the global routes, and then routes in detail
with a time limit of 45 minutes. Antennas are checked after detailed
routing; the kit has no antenna rules. Filler cells of all three threshold
voltages fill the rows.

The first detailed routes stopped with about 1,200 violations, all on M4
at the macros' pin edges, for two reasons that the floorplan now avoids.

* A macro's y on the row grid alone left its M4 pins between the M4
  tracks, and the router found no access point on six of the ten macros.
  The macro grid of 2.16 um cures this.
* On an R0 macro an M5 track crossed every signal pin, and the router
  reached the pins by vias from M5 that broke spacing to the macro's M4
  supply stripes, which start 0.024 um beyond the pins. MY macros had
  no such track. Moving R0 macros one site west cures this.

With both changes the detailed route ends with no violation in under a
minute.

The final stage checks the placement and the supplies, writes the final
database, DEF and netlist before extraction, and reports the clock trees
on extracted wires. It estimates the static drop at TT with the bump map's
feed points as sources, 3 mW per macro and M8 and M9 at the extraction
rules' resistance, which the platform leaves out. On the present grid and
bump map this estimate is 2.14% on VDD and 1.61% on VSS, and sign-off reads
1.60% and 1.11% (see Bumps). The GDS is streamed by KLayout with the
platform's layer map. The cells stay instances, and the
register file, which has no layout, stays an empty cell. The DEF's pins
stream to datatype 251 alone, and a second step copies them onto the drawn
metal that the kit's deck reads.

==================================  ==========================================
Report                              Contents
==================================  ==========================================
``4_cts_clocks.txt``                mean insertion delay, latency and spread
                                    of each clock at SS and FF
``5_route_congestion.rpt``          gcell edges over the adjusted capacity
``5_route_drc_check.rpt``           violations of the finished route
``6_final_clocks.txt``              clock trees on extracted wires
``6_final_power.txt``               static drop of VDD and VSS at TT
``N_timing.txt``                    setup WNS and TNS at SS and hold at SS
                                    and FF in both modes, for N = 4_cts,
                                    5_route and 6_final
``6_final.png``                     placement with macros, regions and pins
==================================  ==========================================

Checks
------

``make check-layout`` runs ``flow/check/targets.tcl`` on the floorplan and
on the placement, and ``make check-final`` on the routed layout; each fails
on any miss. ``make check-layout-selftest`` turns one macro to R180, moves
another up one row and moves ``pa_ready`` onto a notch edge, and fails
unless the check catches all three. ``make check-final-selftest`` cuts a
scan chain and routes one signal net on M8, and fails unless the check
catches both.

==================  =========================================================
Check               Rule
==================  =========================================================
outline             the die is the L of the settings
utilization         46% within 0.5 points at the floorplan, at most 52% placed
notch               no row, cell, wire, grid shape or pin, and a blockage on
                    every layer and for placement
pin_sides           every port on its edge and within its span of the table
pin_layers          M4 or M6 on west and east, M5 or M7 on north and south
macro_orientation   R0 or MY
macro_channels      a 5 um strip beside every pin edge inside the core and
                    free of macros
macro_halos         halo of at least 20 sites and 2 rows, outer edges on the
                    grid, no rows inside
macro_pin_tracks    every macro signal pin on a track of its layer
macro_facing        placed logic on each macro's signal nets lies mostly on
                    its pin side
supply_layers       rails on M1 and M2, straps on M8 and M9, nothing above M9
signal_layers       signal pins and wires on M1 to M7, routed wires too
scan_chains         16 chains from ``scan_in[i]`` to ``scan_out[i]``, each on
                    one clock, lengths within one flop per clock, no chain
                    starting or ending on a synchronizer (``u_core_reset``,
                    ``u_axi_reset``, any ``u_sync``), every scan flop on
                    a chain
==================  =========================================================

Speed grade of 1.125 GHz
------------------------

The speed grade ``primdist-fast`` fills the base's tile, so its floorplan is
the base's. The outline and notch, the pins and their order, the ten macros
and their places, the layers and the bump map are unchanged. You build its
layout with ``make fast-floorplan``, ``fast-place``, ``fast-cts``,
``fast-route``, ``fast-final`` and ``fast-eco``, into ``build/fast/pnr/``.
The settings are in ``flow/primdist-fast/setup.tcl``, which sources the
base's settings and changes only what differs.

The floorplan script takes the outline from the settings (199.152 um by
99.900 um) instead of sizing it from the netlist, and reports the cells'
share of the core after the scan swap. The target check
(``make fast-check-layout``) holds that share to 46% within 0.5 points, as
for the base, so it may reach 46.5%. ``make fast-same-tile`` holds the
outline, the core and the pins' edges and order, on the floorplan and on
the placement, to the base's floorplan.

One thing differs from the base's floorplan: the south region also holds
the two reset synchronizers (``u_core_reset``, ``u_axi_reset``), so that they
stand at the AXI pins, where the core reset reaches the register block's
bit synchronizer (``u_regs.u_sync``) in front of the ready outputs. The
routing stage can add one more buffer at the ``axi_clk`` port when the
sizes of the port's buffers leave the means of the two clocks more than
5 ps apart.

The power grid is the base's. The final stage and sign-off count 3.6 mW per
macro, the specified 3 mW scaled with the clock. The floorplan stage writes
the bump map to ``build/fast/pnr/primdist.bumps.toml``, and sign-off holds
it equal to the base's committed copy. Sign-off read 1.82% on VDD and 1.40%
on VSS with this grid (run 20, an estimate on the macro's typical-only
view), so it was kept. The drop map of ``doc/images/fast_drop.png`` shows
the worst points at the clock buffers of the west macros and over the
table macros.

The grade's clock stage places each macro's clock buffer midway between
the two M9 straps nearest the macro on its pin side, one of each net, when
both lie within 12 um of the halo (``cts(macro_strap_reach)``); the base
places it just outside the halo. There it stood at the end of a channel
rail fed from one side and drew most of that rail's current: on the first
layout of the wrapped sources sign-off read 2.05% on VDD at table bank 1's
buffer, where the rail fell 9.7 mV over the 8 um from its strap, and with
buffers of BUFx8 at most, 2.048% at slice 1's (record Bit synchronizer
wrapper). Between the straps it read 1.85% on VDD and 0.89% on VSS. The
clock stage also puts a buffer back at every input port whose net reaches
logic after its repair (``core_rst_n`` and ``scan_en`` on that layout), as
the compact levels' clock stages do, since sign-off wants a buffer between
every input port and its logic.

The grade's final layout is ``build/fast/pnr/7_eco``, written by the timing
ECO stage (``flow/primdist-fast/eco.tcl``) on the routed layout
``6_final``. The stage takes out the fill, repairs setup and then hold at SS and FF on the global routes with the
unchanged cells locked in place, and routes again the nets that it touched.
It then fills the rows, checks the placement and the supplies, and writes
the database, DEF, netlist and reports ``7_eco_*``.

Spare cells
-----------

From release 1.3 the grade's layout carries spare cells, so that a later
logic change can be made in metal alone. The base and the run-retirement
revision have none. The spares stand in 32 islands of eleven cells, 352
cells or about 1% of the grade's placed instances. Each island holds the
cells below, and one tie-low cell holds every input of the island.

=============  =====  ====================  =======================================
Cell           Count  Master                Use
=============  =====  ====================  =======================================
NAND2          2      ``NAND2x1``           any gate, with an inverter
NOR2           2      ``NOR2x1``            an OR of a reset or an enable
inverter       2      ``INVx1``             polarity, and a NAND2 or NOR2 as AND/OR
AOI22          1      ``AOI22x1``           a two-way multiplexer or a set/clear
XOR2           1      ``XOR2x1``            a compare or a parity bit
buffer         1      ``BUFx4``             a long wire that a change adds
scan flop      1      ``SDFHx1``            a new register bit
tie-low        1      ``TIELOx1``           holds the island's inputs
=============  =====  ====================  =======================================

The masters are the design's regular-Vt cells of the drive that repair uses
(``x1``, not ``xp``), so that a gate taken from an island times like the
logic around it. The scan flop is the kit's scan type with QN only, like
every register of the design.

The floorplan stage creates the islands' cells right after the scan swap,
so that they count in the starting utilization (46.16% with them, against
at most 46.5%). The placement stage places them after the first global
placement and before the scan stitch and the clock tree, by this rule:

- The core is cut into bins of 25 um. Every bin whose logic area is at least
  a quarter of the mean bin's gets one island, and the remaining islands go
  one at a time to the bin with the most logic per island.
- An island is aimed at the centroid of its share of the bin's logic, and
  goes into the nearest free run of sites in one row, at least 6 um from
  every macro, so that none lands in a macro channel. The notch has no rows.

The islands then fall where the logic is dense: hop stations and FIFO
logic on the west and east bands, the master and the table in the north
centre, the counter unit in the centre, and the register block and the
intake. The cells are placed firm, and every gate and tie of an island is
kept from repair, so no later step moves, resizes or removes them. The
flops are left free for the tree builder, which hangs them on ungated
``core_clk`` leaves like any register, and the scan stitch puts them in the
chains, with their data input on the island's tie. A change then uses a
spare flop by moving only its data input and output. The gates' outputs
are left open.

``ID`` bits 15:8 come from eight pairs of tie cells (``u_regs.u_revision``),
one pair for each bit, placed side by side next to the read logic. One cell
of each pair drives the bit and the other's output is open, so a revision
step moves one short wire per bit. Synthesis keeps both cells, and the
layout keeps them from repair.

The placement stage writes the islands and the tie pairs, with their
places, to ``build/fast/pnr/spares.tsv``. ``make fast-spares`` checks the
final layout against it and lists every spare with its type, island and
place.

Compact derivative
------------------

The compact derivative ``primdist-compact`` is for a chip on the same
30 Gb/s memory that has no command processor tile beside the distributor,
so the block takes a plain rectangle there. It synthesizes the grade's
patched sources unchanged (run retirement with the driver controls and
``ID`` revision 2 from the kept tie pairs) at the base's clocks,
``core_clk`` at 1066.67 ps and ``axi_clk`` at 2133.33 ps, and its flow adds
the grade's spare islands. The uncertainty, port budgets, modes and port
names are those of the base. The base was sized at 46% because it is
limited by its wiring, and the derivative lays the same function out at 55%
starting utilization to recover that area.

You build its layout with ``make compact-floorplan``, ``compact-place``,
``compact-cts``, ``compact-route`` and ``compact-final``, into
``build/compact/pnr/``. The settings are in
``flow/primdist-compact/setup.tcl``, which sources the base's settings and
changes what differs, and the pin order is in
``flow/primdist-compact/pins.txt``. Layout figures in this section come from
the derivative's first floorplan run (``make compact-floorplan``, log
``build/compact/pnr/reports/2_floorplan.log``) unless another stage is
named.

Outline
~~~~~~~

The die is a rectangle W wide and H tall, with its origin at the lower-left
corner and an aspect W/H from 1.5 to 2. The cross-die hops of the ring
(station 3 to 4 along the south, and 7 through the master to 0 along the
north) grow with W. Each side edge must carry the pins of four slices, and
the base's west edge already carries four slices' pins in 99.9 um. A height
near the base's is therefore enough, and the lowest aspect gives the
shortest hops. With W near 149 um the hops cross about 105 um between the
two slice bands, against about 140 um in the base. The sizing searches
aspects from 1.50 to 1.55 only (``floorplan(aspect_sizing)``), which leaves
the two grids room to meet the target near the lowest aspect.

The core is inset by 1.08 um on every side, as in the base, so its area is
(W - 2.16 um) (H - 2.16 um). The die is sized for 55% of the core after the
scan swap, counting the standard cells, the spare cells, the taps and the
macros, and the target check (``make check-targets-compact``) holds the
floorplan to 55% within 0.5 points. H is a multiple of the 0.54 um rail
pair and W of the 0.432 um site grid. The script tries each H over a range
around the estimate, takes for it the narrowest W that keeps the fill at or
below 55%, and keeps the pair with the smallest die. W is not derived from
H by the aspect as in the base, because that rounding steps over the goal
at many aspects (design review, finding J1). The script stops with an error
when the smallest die exceeds 14,900 um2, the specification's goal, or when
its fill falls more than 0.5 points below the target.

The sizing gave 149.040 um by 98.820 um for release 1.4, and that rectangle
is now the compact's tile: chips integrate it, and the compact's grade and
power recovery share it. The settings give it (``floorplan(width)`` and
``floorplan(height)``), so the script no longer sizes an outline; it checks
that the rectangle gives 54.5% to 55% after the scan swap and the spare
cells, and stops otherwise. The sizing run of release 1.4 gave these
figures; on the repaired RTL of release 1.6 the same rectangle gives 54.86%
by the stage's tap estimate and 54.65% with the placed taps.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells with scan flops and spares      4,861.9
Taps and end caps                              94.9
Ten macros, 8.36 um by 33.6 um                 2,809.0
Total                                          7,765.8
Core, 146.880 um by 96.660 um                  14,197.4
Utilization at the floorplan                   54.70%
Die, 149.040 um by 98.820 um                   14,728.1
=============================================  ==============

H is 183 rail pairs and W is 345 steps of 0.432 um, which gives an aspect
of 1.508. The die is 15.9% smaller than the base's L (17,508 um2) and
171.9 um2 under the goal. The sizing estimates the taps before they are
placed and put the fill at 54.91%. The placed taps gave 54.70%.

The macros and their halos take a fixed 3,592 um2, so the cell density in
the rows outside them rises from about 37% in the base to 46.7%. That is
about 27% more local demand, against an estimated 14% more global demand.
Congestion, not timing, is therefore the expected limit. It is judged at
the route stage's global route against the base's 208 gcell edges over the
adjusted capacity, with the same layer adjustments, and by where the hot
spots lie, and the violations of detailed routing decide (design review,
finding J2). No lower utilization is kept as a fallback, because 54% would
need about 14,960 um2.

Macros
~~~~~~

Only R0 (pins west) and MY (pins east) are used, as in the base. Each slice
band holds two columns of two FIFO macros. The inner column holds the
band's north pair and the outer column its south pair, flush with the core
edge, and the two columns face their pin edges toward each other across a
channel inside the band. The table banks face each other across a channel
at the top of the core, near the centre.

=======================  ===========  ==================  ============================
Macros                   Orientation  Lower left (um)     Place
=======================  ===========  ==================  ============================
FIFOs of slices 0 and 1  R0           (23.598, 62.640),   west band, inner column,
                                      (23.598, 25.920)    slice 0 at the top
FIFOs of slices 2 and 3  MY           (2.052, 38.880),    west band, outer column at
                                      (2.052, 2.160)      the core edge, slice 3 at
                                                          the bottom
FIFOs of slices 7 and 6  MY           (110.052, 62.640),  east band, inner column,
                                      (110.052, 25.920)   slice 7 at the top
FIFOs of slices 5 and 4  R0           (131.598, 38.880),  east band, outer column,
                                      (131.598, 2.160)    slice 4 at the bottom
Table banks 0 and 1      MY, R0       (56.052, 62.640),   top of the core, facing
                                      (77.598, 62.640)    each other near 0.48 W
=======================  ===========  ==================  ============================

Each macro's x is moved onto the M9 strap pitch and its y onto the 2.16 um
macro grid, with the base's halos. The west outer column therefore stands
0.97 um inside the core edge, the bottom macros 1.08 um above the core's
bottom edge and the top macros 1.50 um under its top edge. The two macros
of a column stand 3.12 um apart. The east outer column cannot stand at the
core edge, because its nearest place on the strap pitch lies past the
edge, and the script steps it back by one pitch. It stands 8.0 um inside
the edge and leaves about 6.9 um of rows between its halo and the east
pins.

The inner columns span y = 25.92 to 96.24 um and the outer ones y = 2.16
to 72.48 um, so the pin edges face each other from y = 25.92 to 72.48 um.
Each band therefore has open rows at its outer top corner and its inner
bottom corner, in the stripes of its end slices. A channel between two
facing pin edges is 2 x 10.8 - 8.36 - 0.054 = 13.19 um wide, as in the
base (x = 10.41 to 23.60 um in the west band, 118.41 to 131.60 um in the
east band and 64.41 to 77.60 um between the table banks), and about 11 um
of it has rows. That holds about five hold buffers for each of the 80 timed
inputs of the macros on both sides.

As in the base's west band, the stacked pairs do not line up with the
slices' stripes. The FIFO of slice 1 spans y = 25.92 to 59.52 um and that
of slice 2 y = 38.88 to 72.48 um, so each lies mostly beside the other
slice's stripe, and slices 6 and 5 in the east band are placed the same
way.

Regions
~~~~~~~

The regions work as in the base and are released before repair. Each slice
region takes one quarter of H on its band. The north, centre and south
regions keep the base's heights and are centred between the bands. The
fill is that of the floorplan run (``2_floorplan_regions.txt``), in which
15,201 unnamed cells joined a region.

==============  ==========================  ===============================  =============
Region          Box (fractions of W, H)     Members                          Fill
==============  ==========================  ===============================  =============
slice0..slice3  x 0 to 0.28, one quarter    ``g_slice[N].u_slice``, north    51.3%, 69.7%,
                of H each                   to south                         71.2%, 50.5%
slice4..slice7  x 0.72 to 1, one quarter    ``g_slice[N].u_slice``, south    50.7%, 71.7%,
                of H each                   to north                         70.2%, 52.2%
north           x 0.31 to 0.69, y 0.76      ``u_intake``, ``u_spine_west``,  67.3%
                to 1                        ``u_spine_east``, ``u_master``,
                                            ``u_table``
centre          x 0.36 to 0.64, y 0.20      ``u_counter``                    50.2%
                to 0.55
south           x 0.30 to 0.70, y 0 to      ``u_regs``                       25.6%
                0.16
==============  ==========================  ===============================  =============

The east stripes are equal here, because no row of macros cuts the east
band as in the base. The middle stripes (slices 1, 2, 5 and 6) lie beside
both macro columns and have about 510 to 520 um2 of rows, so they fill to
about 70%, against about 51% in the end stripes with about 710 um2. Every
region is under the 85% stop. The south region holds the register block
alone. In the grade it also holds the reset synchronizers, at the AXI pins.

Pins
~~~~

The pins follow the base's pattern, with the east engines spread over the
whole east edge. Each engine's 149 pins take 0.23 H (22.7 um), against
23.0 um on the base's west edge and 13.0 um under its notch. West and east
pins alternate between M4 and M6, north and south pins between M5 and M7.
The floorplan run placed all 1,471 pins from the table.

======  ==============================  ==============  ================
Edge    Pins                            Span            Span (um)
======  ==============================  ==============  ================
West    engine 0                        0.99 to 0.76 H  97.83 to 75.10
West    engine 1                        0.74 to 0.51 H  73.13 to 50.40
West    engine 2                        0.49 to 0.26 H  48.42 to 25.69
West    engine 3                        0.24 to 0.01 H  23.72 to 0.99
East    engine 4                        0.01 to 0.24 H  0.99 to 23.72
East    engine 5                        0.26 to 0.49 H  25.69 to 48.42
East    engine 6                        0.51 to 0.74 H  50.40 to 73.13
East    engine 7                        0.76 to 0.99 H  75.10 to 97.83
North   ``pa_valid``, ``pa_desc``,      0.30 to 0.60 W  44.71 to 89.42
        ``pa_ready``
South   ``scan_in``                     0.30 to 0.34 W  44.71 to 50.67
South   AXI4-Lite write channels        0.35 to 0.48 W  52.16 to 71.54
South   ``core_clk``                    0.49 to 0.50 W  73.03 to 74.52
South   ``axi_clk``                     0.51 W          76.01
South   ``core_rst_n``, ``axi_rst_n``,  0.52 to 0.53 W  77.50 to 78.99
        ``scan_en``
South   AXI4-Lite read channels         0.54 to 0.67 W  80.48 to 99.86
South   ``scan_out``                    0.68 to 0.72 W  101.35 to 107.31
======  ==============================  ==============  ================

Each engine group holds its wk, rq and of pins in that order. The pins of
a row are placed in table order from the first fraction to the second, so
the west edge runs north to south and the east edge south to north.

Spare cells
~~~~~~~~~~~

The derivative carries the grade's spare cells by the grade's rule
(section Spare cells). It has 32 islands of eleven cells, 352 cells or
about 1% of the placed instances, and reads ``ID`` bits 15:8 from eight
kept tie pairs (``u_regs.u_revision``), which give revision 2. The
floorplan stage creates the cells right after the scan swap, so they count
in the starting utilization. The placement stage places them after the first global
placement with the grade's settings (bins of 25 um, a quarter of the mean
bin's logic, at least 6 um from every macro), each island at the nearest
free run of sites within 45 um of its target (30 um in the grade),
since a target can fall in the macro field with no free row within 30 um,
and writes them with the tie pairs to ``build/compact/pnr/spares.tsv``. In
the first placement run no island stands in a macro channel, and the tie pairs stand in the register
block's region.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The power grid is the base's. The floorplan run drew 114 M8 straps on VDD
and 110 on VSS. On M9 it has 14 VDD straps (x = 2.7 to 143.1 um) and 13
VSS straps (x = 8.1 to 137.7 um), 10.8 um apart per net, and a short VSS
strap at x = 145.716 um from y = 1.04 to 73.48 um beside the east edge.

The derivative is expected to draw about 41.5 mW at the sustained workload
(3 mW per macro), as the run-retirement revision did at sign-off (41.48 mW,
run 15), in a die about 16% smaller than the L. Scaled by the power density, the
base's grid would read about 1.9% on VDD, where the base read 1.60%. Each
slice band holds four macros and four slices at about 4.8 W/mm2, more than
the base's east band, so the bump map keeps the base's rules over both
bands.

1. In each pad row, every M9 strap of the row's net has a pad over it. A
   pad stands midway between two straps of its net, over a strap of the
   other net, and the pads of a net stand 21.6 um apart in x (two strap
   pitches).
2. Every macro has a pad row of each net over it.
3. The pad rows of each net stand at most 28 um apart over both slice
   bands.

The row pitch follows from these rules. Pads are 12 um square and must
stand at least 2 um apart. A VSS pad stands 5.4 um in x from the nearest
VDD pad, so the pads of two neighbouring rows overlap in x, and the rows
must stand at least 14 um apart. The rows alternate VDD and VSS, so each
net's rows stand two row pitches apart, and rule 3 allows at most 14 um
between rows. The rows are therefore exactly 14.0 um apart, 28.0 um per
net, and run over the whole core, since both bands need them
(``bumps(row_pitch)``).

The floorplan run centred seven rows in the core, each with seven pads.
No strap needed an edge pad of its own, and no bump centre lies within a
quarter pad (3 um) of the core edge.

========  ================================  ==================================
Rail      Row y (um)                        Pad x (um)
========  ================================  ==================================
VDD       7.41, 35.41, 63.41, 91.41         8.1, 29.7, 51.3, 72.9, 94.5,
                                            116.1, 137.7
VSS       21.41, 49.41, 77.41               13.5, 35.1, 56.7, 78.3, 99.9,
                                            121.5, 143.1
========  ================================  ==================================

This gives 28 VDD and 21 VSS bumps with 392 and 288 feed points, seven on
every strap of the net under a pad, as in the base. The VSS pads at
x = 143.1 um also cover the short edge strap, which ends at y = 73.48 um
under the pads of the top VSS row and takes fewer points there. Every macro
has a row of each net over it.

==================================  ==============  ================  ================
Macros                              y span (um)     VDD rows (y, um)  VSS rows (y, um)
==================================  ==============  ================  ================
FIFOs of slices 3 and 4             2.16 to 35.76   7.41, 35.41       21.41
FIFOs of slices 1 and 6             25.92 to 59.52  35.41             49.41
FIFOs of slices 2 and 5             38.88 to 72.48  63.41             49.41
FIFOs of slices 0 and 7, table      62.64 to 96.24  63.41, 91.41      77.41
==================================  ==============  ================  ================

The floorplan stage writes the map to
``build/compact/pnr/primdist.bumps.toml``, ``primdist.bumps.txt`` and
``2_floorplan_bumps.txt``. You copy it into
``signoff/primdist-compact.power.toml`` with ``make compact-power-map``
after a floorplan change, because sign-off checks that the committed copy
equals the built one. On this map sign-off reads a static drop of 1.66%
on VDD and 1.36% on VSS at TT (run 31, ``doc/images/compact_drop.png``
from ``make compact-drop-map``).

Clock tree and placement
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as in the base, as one bounded-skew tree from each
port with every gated net listed and the port registers on ungated leaves
within the 30 ps window around their mean arrival. The AXI readies start at
``axi_clk`` flops, so no clock of the tree is moved for them.

The first placement (``3_place_timing.txt``) reads a setup WNS at SS of
+20.2 ps in func and +485.0 ps in shift, with no negative slack and a hold
WNS of +8.9 ps, on estimated parasitics. That is inside the placement
target of -53 ps. The record The compact derivative in a rectangular tile
gives the timing after routing, the congestion of the route stage's global
route and the router's violations.

The clock, route and report stages time the ports as sign-off does. The
flow's timer counts an output from the reference register's early clock
arrival for setup and credits the clock tree that the launching register
shares with it, where sign-off takes the late arrival with no credit.
``align_port_delays`` (``flow/primdist-compact/port_timing.tcl``) sets each
port delay again on its reference pin, eased by that difference for each
port, so that repair sees the port slacks that sign-off will read (record
Port timing of the compact derivative). The setting stays in the
derivative's flow folder, so the released levels rebuild unchanged.

Speed grade of the compact derivative
-------------------------------------

``primdist-compact-fast`` runs the grade's revision 2 at the grade's clocks
(``core_clk`` at 888.89 ps, ``axi_clk`` at 1777.78 ps) in the compact
derivative's slot. Its tile is the compact's: the outline of 149.040 um by
98.820 um, the 1.08 um core inset, the pins with their edges, places and
order from ``flow/primdist-compact/pins.txt``, the layers and the bump map.
The macros keep the compact's places and orientations. You build its layout
with ``make compact-fast-floorplan``, ``compact-fast-place``,
``compact-fast-cts``, ``compact-fast-route``, ``compact-fast-final`` and
``compact-fast-eco``, into ``build/compact-fast/pnr/``. The settings are in
``flow/primdist-compact-fast/setup.tcl``, which sources the compact's
settings and adds the grade's (3.6 mW per macro, the south region with the
reset synchronizers and the timing ECO) and the grid below. Figures in this
section come from run 39, the level's signed-off layout before the
register-slave repair; run 59 signed off its repaired layout, and run 83
its layout with the bit synchronizer.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script takes the outline from the settings, as the grade's
does, and stops when the starting utilization exceeds 55.5%. The grade's
netlist carries the restructuring of release 1.2 and has almost the same
area as the compact's.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells with scan flops and spares      4,871.4
Taps and end caps                              94.9
Ten macros                                     2,809.0
Core                                           14,197.4
Utilization at the floorplan                   54.77%
=============================================  ==============

That is 0.07 points above the compact's 54.70% and 0.73 points under the
limit. The target check (``make check-targets-compact-fast``) holds it to
55.5% at most, and ``make compact-fast-same-tile`` holds the outline, the
core, every pin's edge, rectangle and order, the supply pins and the bump
map to the compact's floorplan. Placed, the level reads 56.81% (compact
56.89%) and, with the tree, repair and hold buffers of the final layout,
60.86%.

Hold room in the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF is the second limit of the faster clock in the denser rows. The
final layout holds 4,164 hold buffers, against 3,164 in the compact and
3,417 in the grade. The three macro channels (x = 10.41 to 23.60 um and
118.41 to 131.60 um beside the facing FIFO macros, and 64.41 to 77.60 um
between the table banks) hold 1,231 of them, against 929 in the compact.
Each channel keeps about 11 um of rows, and no spare island stands in a
channel, so the macro inputs still find room for their five hold buffers.
Sign-off reads +7.4 ps of hold at FF, on a scan path inside a request
queue.

Power grid
~~~~~~~~~~

The level draws 49.36 mW at the workload, of which 37.45 mW are the ten
macros at 3.6 mW each plus their pins. On the compact's grid, run 35 read
1.94% on VDD and 2.04% on VSS, over the 2% limit. Its drop map put every
peak beside a macro. Over each macro lie one M9 strap of each net, so at
its west side the VDD rails end about 9 um from the next VDD strap, and at
its east side the VSS rails end about 7.4 um from the next VSS strap. The
macro's clock buffer and the hold buffers of its pins crowd exactly there
(for example ``clkbuf_leaf_0_core_clk`` at 13.6 mV beside the FIFO of
slice 1, and ``hold12915`` at 14.3 mV beside table bank 0).

Two changes strengthen the grid there, and neither moves a bump.

- Every rail that ends at a macro's halo more than 6 um from the next
  strap of its net gets an M8 feeder, 0.36 um wide, from 1.2 um over the
  rail's end to the widened edge of the net's M9 strap over the macro, and
  a via stack of two cuts from the feeder down to the rail. The floorplan
  run drew 1,030 feeders in 16 zones. The feeder stops 0.1 um short of the
  compact's strap width, whose middle holds the macro's own pin stacks, and
  the other net's long M8 straps are cut across each zone. The long straps
  therefore fall from 114 and 110 to 69 on VDD and 75 on VSS.
- Every M9 strap gets a second shape, 2.4 um wide, about the centre of
  its 1.6 um strap, so the bump map, which is laid out from the centres
  before the widening, equals the compact's. The straps at the core edges,
  and the VDD strap beside the short VSS strap at the east edge, keep
  1.6 um, so 26 of the 28 are widened.

The stacks go in at the floorplan, before the global route that judges
congestion. On this grid sign-off reads 0.70% on VDD and 0.84% on VSS
(run 39, an estimate on the macro's typical-only view, drop map
``doc/images/compact_fast_drop.png`` from ``make compact-fast-drop-map``),
under the aim of 1.9%. The worst points are now a FIFO macro of slice 2 on
VDD and a clock buffer beside table bank 0 on VSS.

.. image:: images/compact_fast_drop.png
   :alt: static drop of VDD and VSS over the core of primdist-compact-fast

Clock tree
~~~~~~~~~~

The tree is the grade's, with the compact's port alignment in the clock,
route, ECO and report stages. Before the register-slave repair the level
clocked the core reset synchronizer ahead of the registers' mean to close
the AXI readies (24.4 ps in run 39); the readies now start at ``axi_clk``
flops, and no clock is moved for them. The project's port-register skew
check (``make compact-fast-port-skew``) holds every port register to
44.4 ps at SS, TT and FF.

Congestion
~~~~~~~~~~

Global routing is judged at the route stage's global route with the
compact's layer adjustments. Run 39 had 59 gcell edges over the adjusted
capacity, against the compact's 87, with the via stacks in. Its congestion
map (``doc/images/compact_fast_congestion.png``) shows the compact's spots
over the counter unit and at the pin edges of the inner FIFO macros of
slices 0 and 7, smaller than the compact's, and no new spot at the feeders.
Detailed routing finished with 0 router violations.

Power recovery of the compact derivative
----------------------------------------

``primdist-compact-lp`` lays out the compact derivative's function at the
compact's clocks in the compact's slot, with less power in its cells. Its
tile is the compact's: the outline of 149.040 um by 98.820 um, the 1.08 um
core inset, the pins with their edges, places and order from
``flow/primdist-compact/pins.txt``, the layers, the bump map and the grid.
The macros keep the compact's places and orientations, and the regions are
the compact's. You build its layout with ``make compact-lp-floorplan``,
``compact-lp-place``, ``compact-lp-cts``, ``compact-lp-route``,
``compact-lp-final``, ``compact-lp-recover`` and ``compact-lp-eco``, into
``build/compact-lp/pnr/``. The settings are in
``flow/primdist-compact-lp/setup.tcl``, which sources the compact's settings
and adds the fixed outline, the clock tree buffers, the hold margins and
the settings of the recovery and the timing ECO. Figures in this section
come from run 49, the level's signed-off layout, unless another run is
named.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script takes the outline from the settings and stops when the
starting utilization after the scan swap, with the spares and the taps it
estimates, exceeds 55.0%, the compact's upper bound. The target check
(``make check-targets-compact-lp``) holds the figure with the placed taps
to the same bound. No lower bound is kept (design review, finding L4).

=================================================  =======  ========  ===========
Netlist                                            Run      Estimate  Placed taps
=================================================  =======  ========  ===========
the compact                                        30, 31   54.91%    54.70%
the compact with the level's patch                 49       54.96%    54.76%
the same with a gate on the box items              46, try  55.13%    not placed
=================================================  =======  ========  ===========

The floorplan stage counts 7,679.0 um2 of cells and macros, 8.1 um2 more
than the compact's 7,670.9 um2, which leaves about 6 um2 under the bound on
the estimate. The gate on each slice's box items, enabled by a hit, was
dropped because synthesis duplicated each slice's hit logic for its enable
(519 more cells). ``make compact-lp-same-tile`` holds the outline, the
core, every pin's edge, rectangle and order, the supply pins and the bump
map to the compact's floorplan.

Clock tree
~~~~~~~~~~

The tree is built as in the compact, as one bounded-skew tree from each
port with every gated net listed and a BUFx16f root, but its buffers are
BUFx4, BUFx6f and BUFx8 (LVT), without BUFx12f. A BUFx12f leaf drew about
4.1 uW of internal power, against 1.1 uW for a BUFx8. Trees were built on
run 46's placement and judged with the flow's power estimate on the
workload's activity (``make compact-lp-stage-power``, run 47). The two
built with timing gave these figures.

=============================  ======  ======================  ===============
Buffers                        Count   Mean insertion at SS    Clock network
=============================  ======  ======================  ===============
BUFx4, BUFx8, BUFx12f          693     250 ps                  2.90 mW
BUFx4, BUFx6f, BUFx8           884     304 ps                  2.70 mW
=============================  ======  ======================  ===============

The slack at SS covers the longer insertion delay. Port registers stay on
ungated leaves, within sign-off's window of 5% of the period (53.3 ps)
from their clock's mean, which ``make compact-lp-port-skew`` checks at SS,
TT and FF. The macros hang on the register tree as in the compact, and the
recovery and the timing ECO leave the tree as it is.

Hold margins by endpoint group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages time a gate whose inputs carry one signal as switching
together, which is faster than sign-off's reading and is kept for hold in
every stage (design review, finding L1). Their own extraction reads some
hold paths more optimistic than sign-off's parasitics at FF, and the
difference depends on the endpoint (finding L2). ``make
compact-lp-hold-table`` measured it on the compact's layout and run 31's
parasitics at FF, for the endpoints with less than 30 ps of hold slack in
sign-off's reading (``runs/compact_lp_hold_margins.tsv``). Each group's
margin is at least the +6 ps floor plus its worst difference, rounded up to
0.5 ps, and never less than the base of 8.0 ps. Input paths take the
margin of the group whose registers capture them, which is at least their
own.

==========================================  ==========================  ========
Group                                       Worst difference            Margin
==========================================  ==========================  ========
macro inputs                                +3.91 ps                    11.0 ps
slices, spines and spares                   +3.05, +3.13 and +3.14 ps   9.5 ps
intake and counter unit                     +2.83 and +2.92 ps          9.0 ps
order table, register block and master      +2.02, +2.40 and +1.98 ps   8.5 ps
all other endpoints (the base)              +0.67 ps                    8.0 ps
==========================================  ==========================  ========

The macro inputs take 11.0 ps because sign-off's own list of every
endpoint reads the pins of the order table's bank 1 about 1 ps lower than
the layout tool does on sign-off's parasitics, which makes their worst
difference +4.58 ps. The master and the register block hold the first
registers of three scan chains, whose scan inputs differ by +2.52 ps, so
their 8.5 ps is 0.02 ps short of that rule before rounding (sign-off read
those paths at +12.1 ps in run 31). A group's margin above the base is applied as extra hold
uncertainty on its capturing clock pins. The clock tree stage repairs hold
to the base plus 2 ps, and the route stage to the base, so each group
reaches its own margin on the flow's extraction. The timing ECO's last hold
pass reads every endpoint on sign-off's parasitics in the flow's timer, with
its own reading of gates whose inputs carry one signal, and aims at
7.0 ps, the floor plus 1 ps. Sign-off reads +11.1 ps of hold at FF.

Power recovery and timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout (``6_final``), and the recovery stage
(``7_recover``) reads those parasitics. The layout tool's power recovery
downsizes cells and moves them to RVT on every path whose setup slack at SS
exceeds 25 ps, and may give up all of the slack above that margin. The
clock tree cells and the port registers stay as they are. Sign-off then
extracts ``7_recover``, and the timing ECO (``8_eco``) repairs setup to
15 ps at SS and makes the last hold pass at both corners. The changed cells
are legalized, their nets are routed again and the other cells stay in
place. In run 46 the recovery changed 1,506 cells and gained only 0.01 mW,
because the logic that it can size draws about 1.3 mW and most of it lies
on paths near the setup margin. The level's power is recovered by the clock
gates and the tree. Sign-off reads +23.6 ps of setup at SS, and the router
left 0 violations.

Gates with a repeated input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact's final netlist holds 5,478 gates with one net on two of
their inputs (run 31), among them 4,124 AO32x1 with A2 = A3, 620 OA332x1
with A2 = A3 and B2 = B3, and about 400 AO33, OA33 and OA331 with A1 = B1.
The level's final netlist holds 5,588, among them 4,183 AO32x1 with
A2 = A3 and 618 OA332x1 with A2 = A3 and B2 = B3, which ``make
compact-lp-repeated-inputs`` counts by pattern. None was mapped to a gate
without the repeated input, because ASAP7 has no smaller one. The AO32x1
would become an AO22x1 of 0.131 um2 against 0.117 um2, the OA332x1 an
OA222x2 of 0.175 um2 against 0.160 um2, and the forms with A1 = B1 have no
single cell. The AO32x1 alone would grow by about 60 um2, against about
6 um2 left under the bound.

Power grid
~~~~~~~~~~

The grid and the bump map are the compact's. Sign-off reads a static drop
of 1.35% on VDD and 1.36% on VSS at TT (run 49, an estimate on the macro's
typical-only view), against the compact's 1.66% and 1.36%.
