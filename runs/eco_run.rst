The run-retirement ECO on the routed base
=========================================

The run-retirement revision is laid out by an ECO stage on the routed base
of the closure milestone (``build/pnr/6_final``, the layout of run 8 rebuilt
from the committed files). ``make eco-patch`` writes the gate patch from the
base's final netlist and the change stated in ``flow/eco/change.py``;
``make eco-layout`` applies it to the routed database with
``flow/primdist/eco.tcl``, and ``make eco-check`` compares the ECO layout with
the base. This record covers every ECO layout and every sign-off run of the
revision, the failed ones first.

Failed and stopped runs
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What failed
     - Cause
     - Fix
   * - gate patch, before any layout (commit b489324 RTL)
     - The proof of the patched base netlist against the patched RTL did
       not decide (inconclusive).
     - The second release of a two-release visit popped the request queue
       whenever the pair matched, and the base queue's pop logic is only
       defined for a valid head: the proof then covers states that the
       design never reaches, in which the two differ.
     - The RTL qualifies the second release with the head valid
       (``&& head_valid``, commit 6bb69d2); the patch is then proved equal.
   * - first ECO layout (commit 6bb69d2)
     - The project's equivalence run of the ECO netlist against the patched
       RTL: not equivalent, 7,003 points.
     - The scan stitch moved the input of ``rebuffer2124``, a repeater that
       the base shares between the scan link after station 3's hop register
       and functional loads, onto the new flop's output.
     - The new flop takes the end of the link: it reads the net that
       reached the next flop's scan input, and only that pin moves to its
       output, so no base repeater changes (commit 193b133). The ECO
       netlist is then proved equal.
   * - sign-off of the revision, groups only (commit 9b8abdf)
     - ``parasitics`` (39 nets not found), ``power`` and ``ir`` failed; the
       ``rtl`` check failed to read the patched RTL.
     - The patch created the new flops under names with plain brackets,
       where the database holds the base's names with escaped brackets
       (``g_slice\[6\]...``), so the extracted nets did not match the
       DEF. The revision's RTL used ``$onehot``, which the RTL reader of the
       sign-off command does not take.
     - The patch escapes the brackets of new names; the one-hot test is
       written as an explicit expression (commit dc51da0).
   * - whole sign-off of the revision (commit dc51da0)
     - no verdict: the run was cut off when the machine was shut down,
       after ``lock`` to ``bench`` had passed (16 of 16 bench items).
     - not a design fault
     - repeated on the rebuilt layout (below)

The ECO layout
--------------

The figures below are from the ECO stage of the clean rebuild of commit
b2f046a (``make final views eco-synth eco-layout`` in a fresh clone with an
empty build folder), and equal those of the ECO layout of commit dc51da0.
The stage took about one minute on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned (review finding E3)
     - Measured
   * - gate patch
     - about 130 cells, 10 flops
     - 104 gates (6 of them inverters for polarity) and 10 flops: the 9
       ``next_sole`` ring bits and the master's deferred pop
   * - repair cells added
     - sizing and buffering on the touched nets only
     - 57 buffers (12 for slew, 33 for setup, 12 for hold), and 42
       resizing steps on new cells (3 for slew, 39 for setup)
   * - cells added in all
     -
     - 171 (33,789 to 33,960)
   * - base cells moved, resized or removed
     - at most 675 (2% of 33,789)
     - 0 (``make eco-check``)
   * - macros, taps, pins, clock tree, grid
     - frozen
     - unchanged (``make eco-check``; sign-off ``frozen``)
   * - fill taken out
     - only where new cells go
     - 1,767 fill cells (50.2 um2) for the patch, 918 (26.2 um2) for the
       repair cells
   * - legalization
     - as few cells moved as it can
     - only new cells moved; station 6's ``next_sole`` flop went 19.3 um
       from its first place, since no nearer free run was wide enough
   * - new flops' clocks
     - existing leaf nets nearest them
     - each on the leaf of the hop register beside it:
       ``clknet_leaf_95``, ``110``, ``68``, ``74``, ``129``, ``137``,
       ``157``, ``166`` (stations 0 to 7) and ``168`` (master, both flops)
   * - scan chains
     - new flops next to their neighbours
     - 15 ``core_clk`` chains of 607 to 608 flops (10 grew by one), the
       ``axi_clk`` chain 101; spread 1
   * - nets touched
     -
     - 719 by the patch (605 wires taken out), 207 more by the repair (150
       wires)
   * - router violations, antenna violations
     - 0
     - 0, 0
   * - setup at SS, func / shift (flow, extracted)
     - met
     - +71.5 ps / +444.4 ps (base: +76.2 ps / +443.7 ps)
   * - hold at SS / FF (flow, extracted)
     - met
     - +31.4 ps / +8.0 ps (base: +31.2 ps / +7.9 ps)
   * - SLVT share
     - at most 35%
     - 0.8% (282 of 33,960 cells)
   * - utilization of the core
     -
     - 49.74% (base 49.61%)

.. image:: ../doc/images/eco.png
   :alt: the ECO layout with the base cells grey, the patch gates red, the new flops dark red and the repair buffers orange, each group boxed and named

The picture (``make eco-picture``) shows where the new cells went: each
station's gates and flop beside its hop register, the master's gates along the north band, with the
select of the next token's tag and mask in the west beside the token's
output registers (x = 55 to 67 um, a few at 90 to 95 um) and the pair test,
deferred pop and next-sole bit in the east (x = 114 to 121 um), and station
6's flop 19.3 um from its gates.

After the patch and before repair the revision read -182.3 ps of setup at
SS over 376 endpoints, the worst at the clock-gate enable of station 4's
queue entry 6 (the queue's pop, which the second release now drives), and
-6.4 ps of hold at FF at the scan input of the master's new
``token_out_next_sole`` flop. Repair on the touched nets, with every other
cell held (sizing 39 new cells and 33 buffers for setup, 12 hold buffers),
brought setup to +25.8 ps and hold to +7.7 ps on estimated wires, and to
+71.5 ps and +8.0 ps after routing and extraction.

Sign-off of the revision
------------------------

``signoff run signoff/primdist-eco.toml --record`` on the ECO layout of the
clean rebuild of commit b2f046a gave SIGNOFF PASS (run 12 in the runs
table), with 30 checks passed and antenna, levels, faults and record not
applicable. The record ``Sign-off of both revisions`` holds its excerpts and
figures beside the base's. The project's own checks on the same layout
(``make signoff-scripts-eco``) passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO against its base (``make eco-check``)
     - PASS: 171 cells added, 10 of them flops; 0 of 33,789 base cells
       moved, resized or removed; 0 macros or taps changed; 10 of 10 new
       flops on leaves of the base's tree; 16 chains, +10 flops, spread 1
   * - the same check on spoiled copies (``make eco-check-selftest``)
     - each of a moved cell, a flop off its leaf, a long chain and an SLVT
       share over the limit was caught
   * - scan shift through every chain of ``7_eco.v``
     - PASS, all 16 chains (15 of 607 or 608 flops, one of 101)
   * - equivalence of ``7_eco.v`` with the patched RTL
     - EQUIVALENT, with ``scan_en`` held at 0 and the ten register files
       compared at their pins
   * - four-state check of the patched RTL, and its planted fault
     - PASS; the unreset credit counter planted was caught
   * - SLVT share
     - 0.8%
