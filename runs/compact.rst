The compact derivative in a rectangular tile
============================================

``primdist-compact`` lays the grade's revision 2 out again at the base's
clocks in a rectangle sized for 55% starting utilization (floorplan page,
section Compact derivative). Its sources are the grade's patched sources,
copied and compared byte for byte (``make compact-src``). Run 30 went from
synthesis to GDS on eight threads in about fifteen minutes.

Run 30: the first layout
------------------------

The sizing script gave 149.040 um by 98.820 um (14,728.1 um2, aspect
1.508), and the floorplan read 54.70% with the placed taps::

    [layout] outline 149.040 x 98.820 um, die 14728.1 um2, aspect 1.508, cells and macros 7670.9 um2, 54.91% with taps
    [layout] floorplan: utilization 54.70% (cells 4861.9, taps 94.9, macros 2809.0 over 14197.4 um2)

The first sizing, which tried every aspect from 1.5 to 2.0, took 160.272 um
by 91.800 um at 1.746 for a die 15 um2 smaller. The sizing now keeps the
aspect within 1.50 to 1.55, since the side edges carry four slices' pins
in about the base's height and a lower aspect shortens the cross-die hops.
The region guides of the slices were widened from 0.22 W to 0.28 W after
the same first floorplan, where the middle slices of the east band read
82% and 84% of their rows, close to the 85% stop.

Congestion was judged at the route stage's global route, with the route
stage's layer adjustments, which is how the base's figure of 208 gcell
edges was counted. The derivative had 84. The congestion map
(``doc/images/compact_congestion.png``) puts the hot spots over the
counter unit and at the pin edges of the inner FIFO macros of slices 0
and 7, where the base had them over the counter unit and at the pin edges
of the east band's macros (``doc/images/congestion.png``). The spot over
the counter unit is smaller and less full than the base's. With the spots no worse than the base's and
setup at +53.2 ps after repair on the global routes, detailed routing was
started and finished with 0 router violations and 0 antenna violations.

The whole sign-off run passed every check but the record, which had no row
for the derivative yet: setup +70.0 ps at SS, hold +6.2 ps at FF, 41.10 mW
and a drop of 1.64%.

Run 31: ports timed as sign-off times them
------------------------------------------

The clock, route and report stages then took the port alignment of
``flow/primdist-compact/port_timing.tcl`` (record Port timing of the
compact derivative). Placement did not change. Repair no longer works on
port paths that only the flow's timer reads as short: the layout has 63
fewer placed cells (34,197 against 34,260) and the route stage's
utilization fell from 59.28% to 59.15%. The worst setup path is now inside
the counter unit (``u_counter.input_select[6]`` to ``g_counter[0].value[31]``,
+24.8 ps in the flow's extracted report, +38.5 ps in sign-off), where run
30's repair had happened to leave it further from the limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - placement (ideal clocks)
     - +20.2
     - +8.9
     - 167 gcell edges over capacity at a flat adjustment of 0.25 (base
       1,292)
   * - clock tree, after repair
     - +38.3
     - +18.1 / +9.9
     - 2,347 hold buffers
   * - global routes, after repair
     - +19.5
     - +31.5 / +8.0
     - 87 gcell edges over the adjusted capacity
   * - routed, extracted
     - +24.8
     - +29.0 / +6.6
     - 0 router violations; shift +476.7

``signoff run signoff/primdist-compact.toml --record`` gave SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 156 s
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS primdist-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

On the readies the flow's aligned report now agrees with sign-off within
0.1 ps at SS setup and FF hold, on sign-off's parasitics (``make
compact-ports-signoff``): ``s_axi_arready`` +161.53 ps against +161.46 ps
at SS, and +41.77 ps against +41.68 ps at FF. The derivative's own checks
passed (``make signoff-scripts-compact``, 15 of 15 floorplan and 16 of 16
final targets, 16 chains, four-state, equivalence, SLVT 1.4%, 352 spares).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 11, rebuilt in run 27)
     - Derivative (run 31)
   * - die
     - L of 17,508 um2 in a 199.152 by 99.900 um box (19,895 um2)
     - 149.040 by 98.820 um, 14,728 um2 (15.9% below the L)
   * - utilization at the floorplan, placed
     - 45.74%, 47.71%
     - 54.70%, 56.89%
   * - gcell edges over capacity, route stage's global route
     - 208
     - 87 (84 in run 30)
   * - wire length (sign-off)
     - 332,598 um
     - 289,530 um
   * - setup at SS, hold at FF (sign-off)
     - +80.9 ps, +6.9 ps
     - +38.5 ps, +7.2 ps
   * - port skew (sign-off)
     - 10.6 ps
     - 9.6 ps
   * - power at the workload
     - 41.43 mW
     - 41.10 mW
   * - static drop at TT (sign-off), VDD and VSS
     - 1.60%, 1.11%
     - 1.66%, 1.36%
   * - cells at synthesis, placed
     - 26,126, 33,789
     - 26,136, 34,197 (352 spares)
   * - single-owner cycles per retired primitive
     - 9.0
     - 4.5

The drop on VDD is 0.06 points above the base's, although the power
density rises by about a fifth, because every row of the bump map feeds
every strap of its net and the rows of a net stand 28 um apart over the
whole core (design review, finding J3). The flow's own drop estimate read 2.11% on VDD, about
0.45 points above sign-off, as the base's did (2.14% against 1.60%).

Not checked
-----------

The port comparison judges the aligned delays on sign-off's parasitics. On
the flow's own extraction, input paths still read a few ps more optimistic
than sign-off (up to +4.7 ps at FF hold on the derivative), a difference
of the two extractions that the route stage's hold margin of 5 ps covers.
Shift mode and the TT corner were not compared port by port. The drc
draws on this layout are recorded in DRC coverage of both layouts, section
Release 1.4.
