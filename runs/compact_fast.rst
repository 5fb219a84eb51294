Speed grade of the compact derivative
=====================================

``primdist-compact-fast`` lays the grade's revision 2 out at 888.89 ps in
the compact derivative's tile (floorplan page, section Speed grade of the
compact derivative). Its sources are the grade's patched sources, copied
and compared byte for byte (``make compact-fast-src``), and its netlist,
synthesized with the grade's settings, equals the grade's but for the
source paths in its attributes. Each run went from synthesis to GDS on
eight threads in five to twelve minutes.

Run 35: the first layout
------------------------

The floorplan read 54.77% at the start and the placement 56.81%. The first
placement was judged by the grade's groups against the grade's own
placement (``runs/path_groups.tcl`` on each ``3_place.odb`` with
``constraints/func_fast.sdc``, setup at SS with ideal clocks, endpoints
under 100 ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Grade, placed (L, run 25)
     - Level, placed (run 35)
   * - counter unit
     - none under 100 ps
     - none under 100 ps
   * - intake
     - none under 100 ps
     - none under 100 ps
   * - slices, with hops 3 to 4 and 7 to the master
     - none under 100 ps
     - +92.5 ps (spine row mask to the box test of slice 6)
   * - ring master
     - +95.2 ps
     - none under 100 ps
   * - register read data
     - none under 100 ps
     - none under 100 ps
   * - AXI readies
     - -47.1 ps
     - -38.2 ps
   * - request credits
     - +79.2 ps
     - +96.5 ps

Only the three readies missed, by less than in the grade, and they close
with the synchronizer's clock after the tree. No RTL change was made, so
the level has no patch of its own. The route stage's global route had 55
gcell edges over the adjusted capacity (compact 87), and detailed routing
ended with 0 violations.

The whole sign-off run failed on the drop alone::

    FAIL  ir           1 of 2 items passed, 937 s
            fail drop/VSS: 2.0423 % (at most 2), 14.3 mV at hold12915 (66.474, 94.5)

VDD read 1.9416% at ``clkbuf_leaf_0_core_clk`` (21.924, 46.71). Setup was
+19.9 ps at SS, hold +6.5 ps at FF, the power 49.35 mW, and the port skew
32.8 ps at ``u_core_reset.stage_second``, with the readies at +24.1 ps of
setup. Every one of the ten worst points of each rail lay beside a macro:
on VDD at the west sides, where the rails end about 9 um from the next VDD
strap, and on VSS at the east sides, where they end about 7.4 um from the
next VSS strap, with the macros' clock buffers and pin hold buffers at
those rail ends.

Run 36: feeders at the rail ends
--------------------------------

The floorplan added an M8 feeder and a two-cut via stack at every rail end
beside a macro whose net's next strap lies more than 6 um away (1,030 in 16
zones), and widened the M9 straps to 2.4 um about their centres. The first
try widened them by moving pdngen's offset, which moved the centres and
the bump map, so the wider shapes are now drawn over the compact's straps
after the bump map is written. The map then equals the compact's.
``signoff run --only ir`` on the route stage's final layout read 1.91% on
VDD and 1.05% on VSS. VSS came down, VDD hardly: the feeders that ran over
the macro's own pin stacks under the strap got no M8 to M9 via, so only
those on the rails of the long M8 straps reached M9.

Runs 37 and 38: feeders short of the macro stacks
-------------------------------------------------

Run 37 also started the tree with a 20 ps synchronizer lead and a timing
ECO that takes the latest clock which leaves the readies 10 ps of setup at
SS and 10 ps of hold at FF. It ended with 305 router violations on M8 (97
spacing, 208 min step), all where the feeders crossed the macros' pin
stacks. Run 38 stops each feeder 0.1 um short of the compact's strap
width, so that it meets only the widened edge of the strap, and every
feeder got its M8 to M9 via (3 x 3 cuts). One violation remained, an M9
spacing of 0.216 um between the widened VDD strap at x = 143.1 um and the
short VSS strap at the east edge.

Run 39: the signed-off layout
-----------------------------

A strap is now widened only where it keeps the mesh's spacing to every
strap of the other net, so 26 of 28 are. The route stage's global route
had 59 edges over capacity, the map shows the compact's hot spots over the
counter unit and at the inner macros' pin edges, smaller, and detailed
routing and the ECO ended with 0 violations. ``signoff run
signoff/primdist-compact-fast.toml --record``::

    PASS  ir           2 of 2 items passed, 958 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS primdist-compact-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO took the synchronizer's clock from ``BUFx4`` on
``clknet_leaf_17_core_clk``, 24.1 ps ahead of the mean on the global
routes, foreseeing 13.5 ps of setup and 30.0 ps of hold on the readies.
Sign-off read 24.4 ps of lead, +15.9 ps of setup at SS and +29.7 ps of
hold at FF on the readies. The project's own checks passed
(``make signoff-scripts-compact-fast``): the target and same-tile checks
with their self-tests, scan shift through all 16 chains, the four-state
check, equivalence of ``7_eco.v`` with the RTL, the SLVT share, the spares
with their self-test, the clock report and the port-register skew check
(24.379 ps at SS, as sign-off). The port comparison with sign-off failed
(run 40 below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact (run 31)
     - Grade (run 25)
     - Level, run 35
     - Level, run 39
   * - clock
     - 1066.67 ps
     - 888.89 ps
     - 888.89 ps
     - 888.89 ps
   * - utilization at the start, placed
     - 54.70%, 56.89%
     - 46.16% (L)
     - 54.77%, 56.81%
     - 54.77%, 56.81%
   * - gcell edges over capacity, route stage
     - 87
     - 65
     - 55
     - 59
   * - wire length
     - 289,527 um
     - 303,416 um
     - 273,266 um
     - 276,355 um
   * - setup at SS, hold at FF
     - +38.5, +7.2 ps
     - +35.5, +8.9 ps
     - +19.9, +6.5 ps
     - +15.9, +7.4 ps
   * - port skew of ``core_clk`` at SS
     - 9.6 ps
     - 42.8 ps
     - 32.8 ps
     - 24.4 ps
   * - power at the workload
     - 41.10 mW
     - 49.31 mW
     - 49.35 mW
     - 49.36 mW
   * - drop, VDD and VSS
     - 1.66%, 1.36%
     - 1.83%, 1.29%
     - 1.94%, 2.04% (fails)
     - 0.70%, 0.84%
   * - cells, synthesis and placed
     - 26,136, 34,197
     - 26,035, 34,571
     - 26,035, 36,425
     - 26,035, 37,202
   * - SLVT share
     - 1.4%
     - 3.7%
     - not read
     - 7.0%

Run 40: the port comparison
---------------------------

``make compact-fast-ports-signoff`` reads the layout in the flow's timer
with sign-off's parasitics and compares the port slacks with sign-off's.
The readies agreed within 0.04 ps, but pa_valid failed::

    FAIL pa_valid: FF min flow 33.34 ps, sign-off 40.86 ps

The flow's worst hold path from pa_valid ends at
``u_intake.buffer_count[0]``, where sign-off reads 46.08 ps. Both timers
launch it from nearly the same clock arrival (113.5 and 114.2 ps) and give
the same slew (7.39 ps) and load (1.72 fF) at ``_40727_/A2``, an
``AO32x1``, but the flow's timer gives its fall 11.2 ps and sign-off's
19.2 ps, and the next ``AO33x2`` 17.1 and 21.0 ps. One net drives two
inputs of the gate, and the layout tool times such inputs as switching
together by default, which sign-off does not. Reading sign-off's
parasitics once for each corner changed nothing. The comparison now also
takes the tool's setting that times them one by one when it reads
sign-off's parasitics (``tools/port_timer.tcl``), since it is meant to
judge the port delays alone. The stages keep the tool's default, which is
the more cautious for hold. With it:

.. list-table::
   :header-rows: 1

   * - Port, check
     - Flow / sign-off before (ps)
     - Flow / sign-off after (ps)
   * - ``pa_valid``, FF hold
     - 33.34 / 40.86
     - 40.21 / 40.86
   * - ``s_axi_arready``, SS setup
     - 15.95 / 15.93
     - 15.95 / 15.93
   * - every port path, SS setup
     - -6.16 to +0.69 from sign-off
     - -0.72 to +0.69
   * - every port path, FF hold
     - -12.74 to +0.84
     - -0.82 to +0.84

The check and its self-test (reversed move, which must fail on the
readies) pass on this level and on the compact derivative.

Power and drop rest on the macro's typical-only view and are estimates.
The setup figure of run 39 is the readies' output path, and the worst
internal path has +23.6 ps. Run 39 places 777 more cells than run 35. Its
layout holds 4,164 hold buffers (compact 3,164), of which 1,231 stand in
the three macro channels. The drc draws on this layout are recorded in DRC
coverage of both layouts, section Release 1.5.
