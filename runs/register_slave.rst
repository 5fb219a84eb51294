Register-slave repair
=====================

Two faults of the register slave were in the sources that every level
shares (design review, cases M1 and M2): a core reset dropped the AXI
readies between ``axi_clk`` edges, and ``ORDERED_IDLE`` read 1 while an
ordered primitive waited in the input buffer. The locked testbench was
copied first (commit 2a0749f) with the locked ``tb/pending``, which lists
what the sources of that commit fail under it. The repair is commit
68db8d4: two ``axi_clk`` flops without a reset bring the core reset to the
readies, and ``ORDERED_IDLE`` also needs no ordered descriptor in the input
buffer. Every level's patches applied to the repaired sources unchanged.

Run 52: the locked testbench on the repaired sources
----------------------------------------------------

``signoff run CONFIG --only lock,design,bench`` on the working tree of
commit 68db8d4, before ``tb/pending`` was removed, one run per level side
by side with ``-j 1``. The compact derivative and its grade run the grade's
sources, which ``make compact-src`` and ``make compact-fast-src`` compare
byte for byte, so the grade's run stands for their RTL. Every bench run
passed on every level; the only failed items were the pending rows, which
sign-off reports as rows under which nothing fails any more, so
``tb/pending`` was removed in the repair commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Failed items
     - Time
   * - ``primdist``
     - 14 of 17
     - 3 pending rows with nothing failing (``reset_core*``, ``mix*``,
       ``registers``)
     - 90 s
   * - ``primdist-eco``
     - 16 of 20
     - the same 3 and ``eco_hold_second*``
     - 414 s
   * - ``primdist-fast``
     - 16 of 20
     - the same 4
     - 399 s
   * - ``primdist-fast-eco``
     - 16 of 21
     - the same 4 and ``reset_single_owner*``
     - 434 s
   * - ``primdist-compact-lp``
     - 16 of 20
     - the same 4
     - 397 s

The figures match the recorded ones of each level: 9 rotation cycles, 7
visible cycles, a broadcast rate of 100%, 9.9% retirement at 1 ordered in
10, and cycles per retired primitive 9.0 (base), 4.5 (revision, grade and
power recovery) and 4.4 (revision 3, over the testbench's window; random
owners 7.9).

Run 53: CI's function step of the power recovery on a planted fault
-------------------------------------------------------------------

``make check-function-compact-lp`` (commit dd77ee9) runs
``signoff run signoff/primdist-compact-lp.toml --only lock,design,bench``
on the compact's sources with the level's patch. It was run once in a
fresh clone of that commit with ``tests/cases/compact_lp_storage_no_reset.patch``
applied, which takes the core reset term out of the register storage's
clock gate in ``compact-lp/power.patch``. The step failed, as it must:
``FAIL bench 5 of 16 items passed`` and exit 1. Eleven of the twelve
bench runs failed (the ``mix`` run passed); the first error of the ``workload`` run is ``ERROR cycle 59: e0_wk_valid dut
0 model 1``, since the owner rows keep no reset value, and the
``registers`` run reads ``s_axi_rdata`` 0 where the model has the reset
value.

Runs 54 to 60: every level laid out again and signed off
---------------------------------------------------------

Each level was built from the repaired sources by its own flow at eight
threads, and signed off with ``signoff run CONFIG --record`` (``-j 8`` for
the grade, ``-j 12`` for the others), one sign-off at a time. Five flow
faults and one fault of an own check showed on the new netlists and were
mended before the layouts below were made; each of runs 54 to 59 signed off
the layout that the flows of commit 74bff6c build (run 62).

- The base's routing stage stopped (ODB-0368) when it sized an ``axi_clk``
  balance buffer that the clock tree stage holds as dont_touch; the later
  levels' stages already freed each buffer while sizing it, and the base's
  now does too (commit daecd86).
- The run-retirement revision's gate patch found no net in the new base's
  netlist for "read word bits 7:3 all zero" and now builds it from the
  read-word registers with three gates (commit ef030ca). The patch then
  applied 125 gates and 11 flops and moved 249 pins.
- The compact's placement found no free row within 30 um for its last
  spare island, whose target lay in the macro field; islands reach 45 um
  (commit ef030ca). The compact's sizing then picked a new rectangle of
  150.336 um by 97.740 um, so its settings now give the tile of release
  1.4, 149.040 um by 98.820 um, which its grade and power recovery share
  (commits 7e1ceb0 and 5b40c53).
- Revision 3's metal change took the reset from a tree net wired up to M6
  on the new grade's layout, which a change on M1 to M4 cannot reroute; it
  now takes the nearest reset net wired on M1 to M4 alone (commit d5b3967).
- In the compact and its grade the clock stage's repair took out the buffer
  between ``core_rst_n`` and the two reset synchronizers, and a sign-off
  timing run of the compact failed its ``port_buffers`` item on
  ``core_rst_n``. The clock stage now puts a buffer back at every input port
  whose net reaches a cell other than a buffer, held against later repair
  (commit 74bff6c): ``core_rst_n``, whose net reached the synchronizers'
  clear pins, and ``scan_en``, whose net reached an inverter and the scan
  enables of two flops (one in the grade) directly from the placement on,
  in both levels. The stage's
  log line said that each port "had lost its buffer", which was true of
  ``core_rst_n`` only; commit 6f32e79 mends the line and the comment above
  the step, and the layouts it gives are byte for byte those signed off
  (run 69).
- The spare check followed the scan chain's net through buffers alone, and
  on the compact repair had put an inverter pair before
  ``spare_22_flop_0``'s scan input. It now follows inverters too and fails
  on an odd count, and its self-test plants one inverter (commit 501b71c).

The verdicts and figures, from each run's ``report.json`` (excerpts in
``runs/register_slave_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS), hold (FF)
     - Power (mW)
     - Drop (VDD, VSS)
     - Placed cells
   * - 54
     - ``primdist``
     - SIGNOFF PASS
     - +57.8 ps, +5.6 ps
     - 41.354
     - 1.69%, 1.26%
     - 34,174
   * - 55
     - ``primdist-eco``
     - SIGNOFF PASS
     - +45.3 ps, +5.6 ps
     - 41.401
     - 1.69%, 1.21%
     - 34,387
   * - 56
     - ``primdist-fast``
     - SIGNOFF PASS
     - +47.5 ps, +6.3 ps
     - 49.413
     - 1.90%, 1.19%
     - 36,699
   * - 57
     - ``primdist-fast-eco``
     - SIGNOFF PASS
     - +47.5 ps, +6.3 ps
     - 49.413
     - 1.90%, 1.19%
     - 36,699
   * - 58
     - ``primdist-compact``
     - SIGNOFF PASS
     - +62.7 ps, +6.2 ps
     - 41.318
     - 1.46%, 1.19%
     - 34,062
   * - 59
     - ``primdist-compact-fast``
     - SIGNOFF PASS
     - +7.6 ps, +5.5 ps
     - 49.386
     - 0.70%, 0.86%
     - 38,282
   * - 60
     - ``primdist-compact-lp``
     - SIGNOFF FAIL (goals: power_mw)
     - +70.0 ps, +9.3 ps
     - 39.806
     - 1.46%, 1.18%
     - 36,214
   * - 61
     - ``primdist-compact-lp``
     - SIGNOFF PASS
     - +24.1 ps, +10.8 ps
     - 39.342
     - 1.66%, 1.31%
     - 35,826

Every run but run 60 gave SIGNOFF PASS with every goal met; each recorded
its figures in ``runs/signoff.csv``, so the record check of these runs is
N/A (figures written, not compared), and run 61's record replaced run 60's.
The revision's ECO changed 0.0% of the base's cells by sign-off's
``eco_changed_pct``, and revision 3's ``frozen`` check passed with
``cells_removed`` 1, the open low tie of ``ID`` bit 8, as before.

Runs 60 and 61: the power recovery's clock tree
-----------------------------------------------

Run 60 failed one item: ``goals`` with ``power_mw`` 39.806 mW against the
locked 39.66 mW. Sign-off's instance power split
(``flow/power/power_split.py``) put 1,402 buffers and 2.892 mW in the
clock tree, against 916 buffers and 2.51 mW in run 49. The clock tree
stage's log gave the cause: the builder kept back 46 ps of the skew for
what cells and routing add, which took the whole 30 ps limit
(``CTS-0911``), and built 1,371 buffers for ``core_clk`` with leaves of 4
to 10 sinks. Judged at the clock tree stage on run 60's placement, with the
flow's estimate on run 60's workload activity, at four threads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers (core_clk)
     - Cells (mW)
     - Clock network (mW)
     - Setup (SS), hold (FF)
   * - 30 ps limit (run 60's)
     - 1,371
     - 8.465
     - 3.066
     - +64.7 ps, +10.9 ps
   * - 30 ps limit, ``-no_tree_balance``
     - 1,371
     - not estimated
     - not estimated
     - not reported
   * - 50 ps limit
     - 1,119
     - 8.158
     - 2.768
     - +51.8 ps, +9.8 ps
   * - 40 ps limit
     - 1,119
     - not estimated
     - not estimated
     - not reported
   * - 50 ps limit, ``-no_tree_balance``
     - 890
     - 8.030
     - 2.647
     - +38.9 ps, +10.7 ps

The last became the level's tree (commit c8e80bf). Run 61 rebuilt the
level from the clock tree stage at eight threads and signed it off: the
tree has 919 buffers and 2.465 mW by the same split, and the level draws
39.34 mW.

Run 62: the layouts rebuilt in a fresh clone
--------------------------------------------

A fresh clone of commit 74bff6c with the lock beside it and an empty build
folder ran ``make final views eco-synth eco-layout fast-gds fast-eco-synth
fast-eco-layout fast-eco-gds compact-gds compact-fast-gds compact-lp-gds``
(exit 0). The DEF and netlist of the base, the revision, the grade,
revision 3, the compact and its grade equal byte for byte those signed off
in runs 54 to 59. The same clone, pulled to commit c8e80bf, ran ``make
compact-lp-gds`` (exit 0), and the power recovery's DEF and netlist equal
those of run 61.

Run 63: CI in a fresh clone
---------------------------

``.ci/run`` in a fresh clone of commit 8bd6494 passed 25 of 25 steps, the
new ``check-function-compact-lp`` among them (468 s), and exited 0. The
lanes took 1,793 s while a sign-off run with ``-j 12`` and the own checks
of the compact levels shared the machine. The commit holds every flow and
RTL change of runs 54 to 61; later commits change documents, records and
pictures only.

Own checks
----------

Each level's own checks ran on its repaired layout in the working build
(``make signoff-scripts``, ``signoff-scripts-eco``, ``-fast``,
``-fast-eco``, ``-compact``, ``-compact-fast`` and ``-compact-lp``). All
passed, with each self-test failing on its spoiled input as it must, for
the base, the revision, the grade (scan shift of all 16 chains, the
four-state check, equivalence, SLVT 7.3%, the assertion fault, spares),
revision 3 (equivalence without the spares, masks and their self-test,
same instances), the compact and its grade (targets, same tile, scan,
four-state, equivalence, spares, clocks, port skew, and the ports against
a sign-off timing run, where the readies read within 0.07 ps of sign-off).

The power recovery's checks passed up to and including the port comparison
and the repeated-input count (5,385 gates): targets and same tile, scan,
four-state, equivalence, SLVT 0.1%, spares, clocks, port skew (14.8 ps in a
53.3 ps window at SS) and its self-test. Its port-trace comparison of the
RTL with the patched RTL and its interval power comparison had not finished
at the landing of commit a99d370: the trace benches' Verilator
builds spend over half an hour on one generated file, and a second build
of the same bench, started by hand to save time, met the make run's in one
folder, so the make run was stopped at the trace step. Runs 64 and 65 ran
them to the end.

Run 64: port traces of the power recovery's RTL
-----------------------------------------------

``make compact-lp-trace-compare compact-lp-trace-selftest`` in the working
build at commit a99d370 (no file changed), with the repaired sources. The
two trace benches built in the last session were current by their build
commands and inputs, so only the self-test's bench was built (Verilator,
4 jobs, 2,777 s, 2,678 s of it compiling one generated file of 197 MB).

- ``compact-lp-trace-compare``: the 12 bench runs of the compact's
  description, the same as the power recovery's, each run on the compact's
  RTL and on the patched RTL with the port monitor bound in. All 93 ports
  (1,471 bits) were equal at every cycle of every run, 288,160 cycles in
  all, and every bench passed on both sides. The 800 randomly initialized
  variables of the compact draw the same values on both sides; the patched
  RTL has 47 more (its clock gates' enables and gated clocks). PASS.
- ``compact-lp-trace-selftest``: the same comparison against a copy of the
  patched RTL whose credit-wait gate no longer opens in reset. Six of the
  12 runs differ (first at cycle 510 of ``reset_core``, where the slices
  grant request credits at once after a later core reset), and the bench
  fails on those six. PASS: the comparison found the difference, as it
  must.

Run 65: interval power of the power recovery against the compact
----------------------------------------------------------------

``make compact-lp-power-selftest``, then ``make compact-lp-power-compare``,
in the same build. The idle and ``all_ordered`` reports of the compact
(run 58's layout and parasitics) and of the power recovery (run 61's) had
been written by the make run of the last session before it was stopped;
their content stamps (netlist, database, parasitics, constraints and
Liberty) matched, so make read them again and did not remake them. The
self-test's level, the compact's grade (run 59's layout and parasitics),
was simulated and reported in this run.

.. list-table::
   :header-rows: 1

   * - Interval
     - Figure
     - ``primdist-compact`` (mW)
     - ``primdist-compact-lp`` (mW)
     - Change
   * - idle
     - total, macro view + 3 mW per macro
     - 37.367
     - 35.431
     - -1.936 (-5.18%)
   * - idle
     - total, the flow's macro Liberty
     - 57.804
     - 55.868
     - -1.936 (-3.35%)
   * - ``all_ordered``
     - total, macro view + 3 mW per macro
     - 39.329
     - 37.448
     - -1.881 (-4.78%)
   * - ``all_ordered``
     - total, the flow's macro Liberty
     - 59.767
     - 57.885
     - -1.881 (-3.15%)

Clock power fell from 2.478 to 1.862 mW idle and from 2.828 to 2.242 mW in
``all_ordered``, register power from 3.582 to 2.270 and from 4.460 to 3.204
mW; every report annotated 100% of the nets. No interval rises: PASS. The
self-test, with the compact's grade as the level after the compact, failed
on a rise in both intervals and both figures (idle 37.367 to 37.401 mW,
``all_ordered`` 39.329 to 39.392 mW with the view) and on nothing else, as
it must: PASS. The figures are the layout tool's power at TT on sign-off's
parasitics, estimates for the macros.

With runs 64 and 65, every level has passed all of its own checks on its
repaired layout.

Run 66: hand-off views of the repaired layouts
----------------------------------------------

``make handoff -j 2`` in the working build at commit 64840bd (the flow and
sources of runs 54 to 61) built the views of all seven levels from the
layouts signed off in runs 54 to 61 and exited 0 after 1,350 s, on a
machine shared with four drc draws. Every read-back check of the views
passed (LEF, pins, supplies, obstructions, SDC, parasitics, Liberty), and
each spare-list and mask-list self-test caught its planted faults. This is
not the release hand-off: the views were built in the working build, not
in a fresh clone after ``make signoff``, so their checksums are not
entered in the integration notes, which keep those of release 1.5.

The models' own summaries (functional mode, the layout tool's timer on the
view constraints, which leave out the boundary's driving cells):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Mean core_clk insertion SS / FF (ps)
   * - ``primdist``
     - +65.8
     - +3.6
     - 217.7 / 129.8
   * - ``primdist-eco``
     - +44.8
     - +3.6
     - 217.9 / 129.9
   * - ``primdist-fast``
     - +29.8
     - +4.3
     - 208.3 / 125.0
   * - ``primdist-fast-eco``
     - +29.8
     - +4.3
     - 208.3 / 125.0
   * - ``primdist-compact``
     - +62.3
     - +0.8
     - 209.1 / 125.9
   * - ``primdist-compact-fast``
     - +29.4
     - +3.4
     - 188.2 / 114.5
   * - ``primdist-compact-lp``
     - +23.5
     - +9.1
     - 221.7 / 126.5

These are the views' timer readings, not sign-off's, whose figures are in
the runs above. Their hold figures lie 1.7 to 5.4 ps under sign-off's at FF;
the layout tool's timer is known to read some hold paths worse than
sign-off (release notes, Open items), but these paths were not compared
one by one.

Run 67: CI with a lane for the compact levels
---------------------------------------------

Commit 0c78396 splits CI's layout lane in two: the base's and the grade's
placement chains in one, the compact levels' chains and the power
recovery's function check in the other. ``.ci/run`` in a fresh clone of
commit 8a93110 (which adds only records to 0c78396), with an empty home,
passed 25 of 25 steps and exited 0 in 1,262 s (21.0 min; the lanes ended
after 1,255 s). The machine ran one drc draw on four threads for the first
few minutes and nothing else. The compact lane was the longest (1,251 s,
490 s of it the power recovery's function check), then the revision lane
(1,094 s), the grade lane (1,000 s) and the base's and the grade's layout
lane (471 s). Run 63 had taken 1,793 s with one layout lane, on a machine
shared with a sign-off run.

Run 69: compact layouts after the port-buffer step's text
---------------------------------------------------------

Commit 6f32e79 changes only the comment and the log line of the port-buffer
step in the clock stages of ``primdist-compact`` and
``primdist-compact-fast``. ``make compact-gds compact-fast-gds`` in a fresh
clone of that commit with an empty build folder exited 0 after 839 s. The
DEF and netlist of both levels equal byte for byte those signed off in
runs 58 and 59, and the stage logs now read "core_rst_n reached logic
without a buffer" and "scan_en reached logic without a buffer".

Run 71: CI with the mutant proof
--------------------------------

``.ci/run`` in a fresh clone of commit a93d887, with an empty home, on an
otherwise idle machine: 27 of 27 steps passed and it exited 0 in 1,319 s
(22.0 min; the lanes ended after 1,311 s). The compact lane, now ending
with ``proof-release-middle`` (119 s) and its self-test (6 s), was the
longest; the revision lane took 1,004 s, the grade lane 984 s and the
base's and the grade's layout lane 437 s. Later commits change records and
documents only.
