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
                    starting or ending on a synchronizer, every scan flop on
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

Two things differ from the base's floorplan and clock tree:

=======================  =================================================
Item                     Speed grade
=======================  =================================================
south region             also holds the two reset synchronizers
                         (``u_core_reset``, ``u_axi_reset``), so that they
                         stand at the AXI pins whose ready outputs pass
                         their gates
synchronizer clock       a buffer or delay cell (``sync_clock_buffer``)
                         drives the clock pin of the core synchronizer's
                         second stage about 33 ps ahead of the core
                         registers' mean arrival
=======================  =================================================

The clock tree stage inserts that buffer after the tree is built. It takes
the net above the synchronizer's leaf, or one or two levels higher, and a
size from a list of buffers (``BUFx2`` to ``BUFx6f``) and delay cells
(``HB1`` to ``HB3``), whichever gives the arrival nearest 33 ps before the
mean. An arrival more than 40 ps ahead is never taken, because port
registers may lie at most 5% of the period (44.4 ps) from the mean at
sign-off. The tree's levels lie about 35 ps apart, so the delay cells fill
the steps between them. The routing stage chooses again on the global
routes, and the timing ECO stage trims the choice on the extracted layout
between the readies' setup at SS and their hold at FF. The routing stage
can also add one more buffer at the ``axi_clk`` port when the sizes of the
port's buffers leave the means of the two clocks more than 5 ps apart.

The power grid is the base's. The final stage and sign-off count 3.6 mW per
macro, the specified 3 mW scaled with the clock. The floorplan stage writes
the bump map to ``build/fast/pnr/primdist.bumps.toml``, and sign-off holds
it equal to the base's committed copy. Sign-off read 1.82% on VDD and 1.40%
on VSS with this grid (run 20, an estimate on the macro's typical-only
view), so it was kept. The drop map of ``doc/images/fast_drop.png`` shows
the worst points at the clock buffers of the west macros and over the
table macros.

The grade's final layout is ``build/fast/pnr/7_eco``, written by the timing
ECO stage (``flow/primdist-fast/eco.tcl``) on the routed layout
``6_final``. The stage takes out the fill, trims the synchronizer's clock,
repairs setup and then hold at SS and FF on the global routes with the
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
