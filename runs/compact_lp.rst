Power recovery of the compact derivative
========================================

``primdist-compact-lp`` lays out the compact derivative's function at
937.5 MHz in the compact's tile with less power (floorplan page, section
Power recovery of the compact derivative). Its sources are the compact's,
copied and compared byte for byte, with the level's own clock-gating patch
applied after the comparison (``make compact-lp-src``). Each layout went
from synthesis to GDS on eight threads in about fifteen minutes, two
sign-off extractions included.

Run 44: the compact's power, measured
-------------------------------------

``flow/power/power_split.py`` read the compact's sign-off run 31
(``power/instances.tsv``, the workload's activity and the final netlist)
and sorted its 41.10 mW by class. The classes add up to sign-off's figures
within 0.0001 mW. The excerpt is in ``runs/compact_lp_measure.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - macros (3 mW each, plus their view)
     - 10
     - 31.416
   * - register clock pins (estimate)
     - 9,218
     - 4.536
   * - clock tree buffers
     - 586
     - 2.929
   * - register data and the rest of the registers
     -
     - 0.782
   * - logic of the units
     - 17,208
     - 0.710
   * - repair buffers
     - 2,051
     - 0.324
   * - hold buffers
     - 3,164
     - 0.165
   * - port buffers
     - 1,441
     - 0.116
   * - clock gates
     - 142
     - 0.082
   * - spares
     - 352
     - 0.036
   * - all cells
     -
     - 9.684

The register clock-pin share is an estimate: the energy per clock edge of
each register master was fitted on the registers whose pins never toggle,
as a function of the share of time that D differs from the stored bit, and
applied to every register of that master. The twenty nets of highest
switching power were all clock nets: the ten macro clock nets (23 uW each,
the macros' pin capacitance) and ten leaf nets of BUFx12f buffers. The
clock gates of the box test, the intake and the spine were enabled in 96.5%
of the cycles, those of the queues, counters and pipes in 0 to 13%. So the
clock network, registers and tree together, was 78% of the cells' power,
and the largest share was registers clocked every cycle that hold their
value.

Five register groups on ungated leaves held their value in almost every
cycle:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Power (mW)
     - Q toggles per cycle
   * - ``slice.own[]``, the ownership copies
     - 512
     - 0.581
     - 0.0001
   * - ``u_regs.owner_row[][]``
     - 192
     - 0.218
     - 0.0002
   * - ``slice.u_station.token_out_tag[]`` and ``token_out_mask[]``
     - 192
     - 0.241
     - 0.07 and 0.15, valid in one slot of nine
   * - ``u_master.window_tag[][]`` and ``window_mask[][]``
     - 96
     - 0.112
     - 0.02
   * - ``slice.u_queue.entry_valid[]``
     - 64
     - 0.074
     - 0.015

Port registers (``slice.u_fifo.out_data``, ``request_data``, ``of_data``,
``u_intake.head`` and ``second``, 1.6 mW in all) stay on ungated leaves,
because the port window needs them there.

Run 45: the patch in the compact's flow
---------------------------------------

The level's patch (``compact-lp/power.patch``) puts a clock gate on each
idle group named above, on the master's token fields (loaded only in the
token slot), its retirement total and each slice's credit wait counter.
Every gate whose group has a synchronous reset opens in reset (finding L3).
The starting utilization rose from 54.70% to 54.99%, with 1.4 um2 left
under the bound. Laid out with the compact's settings, sign-off's power
group (``signoff run --only power`` on the final layout) read:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Compact, run 31
     - Run 45
   * - power
     - 41.100
     - 39.574
   * - clock network
     - 3.012
     - 2.719
   * - sequential
     - 5.355
     - 4.160
   * - combinational
     - 1.317
     - 1.280

That is 1.53 mW, or 15.8% of the cells' power, but only 0.09 mW under the
goal. A gate on the box item registers, enabled only by a hit, was tried
next: synthesis duplicated the hit logic of each slice for the gate's
enable (519 more cells) and the starting utilization read 55.13%, so that
gate was dropped. The queues' valid bits were gated instead.

Run 46: hold margins by group, recovery and the timing ECO
----------------------------------------------------------

The hold margins of each endpoint group (``runs/compact_lp_hold_margins.tsv``,
finding L2) became extra hold uncertainty on the capturing clock pins, the
power recovery stage (``repair_timing -recover_power`` on sign-off's
parasitics, setup margin 25 ps) and the timing ECO with the last hold pass
on sign-off's parasitics were added. Sign-off's power group read 39.613 mW
on the final layout and 39.604 mW after the ECO. The clock network rose by
0.09 mW against run 45 (104 BUFx12f buffers in the tree against 71), and the
recovery, which changed 1,506 cells, gained only 0.01 mW, because the logic
it can size draws about 1.3 mW and most of it sits on paths near the
setup margin.

Run 47: the clock tree
----------------------

Each BUFx12f in the tree drew about 4.1 uW of internal power against
1.1 uW for a BUFx8. Three trees were built on run 46's placement and judged
with the flow's power estimate on run 46's workload activity
(``make compact-lp-stage-power``, pins matched by name, 100% annotated):

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Mean insertion at SS (ps)
     - Cells (mW)
     - Clock network (mW)
   * - BUFx4, BUFx8, BUFx12f (run 46)
     - 693
     - 250
     - 8.288
     - 2.900
   * - the same, built without timing
     - 634
     - 267
     - 8.235
     - 2.837
   * - BUFx4, BUFx6f, BUFx8
     - 884
     - 304
     - 8.110
     - 2.695
   * - BUFx4, BUFx6f, BUFx8, built without timing
     - 1,262
     - 281
     - 8.279
     - 2.860

The tree without BUFx12f draws 0.2 mW less for 54 ps more insertion delay
and 13 ps more spread at SS, which the slack at SS covers. It became the
level's tree.

Runs 48 and 49: the signed-off layout
-------------------------------------

Run 48 is the whole sign-off run of the layout with the new tree, and run
49 the recorded one on the same layout (``signoff run
signoff/primdist-compact-lp.toml --record``). Run 48 failed on two items
only. The record had no row for the level yet, and the crossings check
found 4,517 unlisted crossings between the two clocks, because
``related_clocks`` stood below the ``[vars]`` header in the configuration
and so became a variable. With the key moved above the header, run 49 gave
``SIGNOFF PASS`` with every goal met (excerpt in
``runs/compact_lp_signoff.txt``)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 466 s
    SIGNOFF PASS primdist-compact-lp: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, run 31
     - Level, run 49
   * - power at the workload (mW)
     - 41.10
     - 39.40
   * - cells' power (mW)
     - 9.68
     - 7.99 (-17.5%)
   * - clock network, sequential, combinational (mW)
     - 3.01, 5.36, 1.32
     - 2.61, 4.10, 1.27
   * - clock tree buffers (power in mW)
     - 586 (2.93)
     - 916 (2.51)
   * - clock gates
     - 142
     - 178
   * - hold buffers (power in mW)
     - 3,164 (0.165)
     - 4,384 (0.185)
   * - placed cells
     - 34,197
     - 35,715
   * - setup at SS, hold at FF
     - +38.5 ps, +7.2 ps
     - +23.6 ps, +11.1 ps
   * - drop (VDD, VSS)
     - 1.66%, 1.36%
     - 1.35%, 1.36%
   * - wire length (um)
     - 289,527
     - 290,488
   * - starting utilization (floorplan stage), placed (final stage)
     - 54.91%, 59.15%
     - 54.96%, 59.87%
   * - router violations
     - 0
     - 0

The gated groups draw 1.23 mW less at their clock pins, the tree 0.42 mW
less, and the hold buffers 0.02 mW more. The 1,220 hold buffers more than
the compact come from the larger hold margins, and with the tree's smaller
buffers they take most of the rise in placed utilization. Sign-off's drop fell with the power
on VDD and stayed at 1.36% on VSS. The surviving mutant is the compact's
(``release_pipe_valid`` stuck at 1 in the release middle gate's enable).

The level's own checks pass on run 49's layout: targets and utilization
self-test, same tile with its self-test, scan shift through all 16 chains
with the cut chain found, four-state, equivalence of the final netlist with
the patched RTL, SLVT share (0.3%), spares with their self-test, port skew
(15.9 ps in a 53.3 ps window) with its self-test, and the count of gates
with a repeated input (5,588, of which 4,183 AO32x1 and 618 OA332x1, none
with a smaller gate in the kit). The interval comparison, on sign-off's
parasitics of both layouts with the layout tool's power analysis:

.. list-table::
   :header-rows: 1

   * - Interval
     - Compact (mW)
     - Level (mW)
     - Change
   * - idle, 2,000 cycles after reset with no traffic
     - 37.233
     - 35.477
     - -4.72%
   * - ``all_ordered``
     - 39.159
     - 37.529
     - -4.16%

Both totals count the macros as sign-off does (their view without
clock-pin energy and 3 mW each). The same tool chain read the compact's
workload at 41.15 mW against sign-off's 41.10 mW.

The port comparison with sign-off (``make compact-lp-ports-signoff``, a
``signoff run --only timing`` on run 49's layout) first failed on
``e0_rq_valid``, for which sign-off reported no setup path at SS: its list
holds the worst path of each endpoint, and the worst setup path into engine
0's request valid register starts at the core reset synchronizer
(+283.3 ps) on this layout. Engine 1's request input stands in for it.
The flow, reading sign-off's parasitics with sign-off's gate model, then
agrees within 0.63 ps on every port path at SS setup and FF hold, and the
check fails with the port alignment reversed, as it must.

Run 51: a fresh clone
---------------------

A fresh clone of commit 5f046f8 with an empty build folder and the lock
beside it built the compact's layout, extracted it with ``signoff run
--only parasitics`` (which the interval comparison reads), and then ran
``make signoff-compact-lp``. It stopped twice at sign-off's extraction of
the first routed stage, which needs the macro's view: the working build
had that view from earlier runs, and the fix first named it through a
folder variable that is set in a make include read later. Both fixes were
pulled into the clone (commit ac75fd4), and the run went on from the
stages already built, with ``make views`` first. The clone's final layout equals run
49's in DEF and netlist, byte for byte, as does a rebuild in the working
build after the settings' hold array was renamed. Its sign-off gave
``SIGNOFF PASS`` with the record check passing against ``runs/signoff.csv``
(31 checks passed).

The level's own checks then passed in the clone (targets, same tile, scan
shift, four-state, equivalence, SLVT share, spares, port skew, port
comparison, port traces, interval power, each self-test that has one) but
for the interval comparison's self-test, which stopped on the missing
layout of the compact's speed grade (``build/compact-fast/pnr/7_eco.v``):
it plays that level as the new one, and the clone had not built it. In
``make signoff`` that layout is built and signed off before this level's
checks run, so ``make signoff-compact-lp`` alone, from an empty build
folder, exits 2 there (run 51, 103 minutes).

