The driver-control ECO of release 1.1
=====================================

Release 1.1 of the run-retirement revision adds the driver controls: ``ID``
reads revision 2, and ``CONTROL.RUN_RETIRE_OFF`` at 0x018 makes the master
clear the pair mark of every token that it sends (Primitive distributor
interface, section Turning run retirement off). The RTL change is
``eco/rtl_control.patch``, applied after ``eco/rtl.patch``. The gate change
is part of ``flow/eco/change.py``, so ``make eco-patch eco-layout`` lays out
both changes in one ECO stage on the routed base, by the method and within
the limits of the run-retirement ECO (record The run-retirement ECO on the
routed base). The base's RTL, scripts and layout did not change.

Gate patch
----------

``make eco-patch`` found every anchor of the new logic in the base netlist
and proved each function anchor on every value of its support:

.. list-table::
   :header-rows: 1

   * - Anchor
     - Net in the base
     - Meaning
   * - ``write_low``
     - ``_12495_`` (AND5x1)
     - a write applied in the core step to a word whose bits 9:5 and 3 are
       0, which the base shares between the writes of words 1 and 3
   * - ``read_middle_zero``
     - ``_11689_`` (AND5x1)
     - read word bits 7:3 are 0, part of the base's ``ID`` decode
   * - ``read_id``
     - ``_11865_`` (AND5x1) and its inverter
     - read word 0

The ``ID`` constant is folded into the base's read multiplexer, and read
data bit 9 has no ``ID`` term there, so the new revision number needed new
gates rather than a change of tie cells: an AND2 ahead of the D input of
``core_read_data[8]`` (``ID`` read clears it) and an OR2 ahead of
``core_read_data[9]`` (``ID`` read sets it). ``CONTROL`` takes the word-6
write decode (AND5), the flop's hold multiplexer (AO22) and reset (AND2),
the word-6 read term (AND5 and AND3) with an OR2 ahead of
``core_read_data[0]``, three inverters for polarity, and one AND2 ahead of
the master's ``next_sole`` flop. The new flop
``u_regs.run_retire_off$_SDFFE_PP0P_`` carries the name that synthesis of
the patched RTL gives it.

Failed and repeated runs
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What failed
     - Cause and fix
   * - second ECO layout, with the first version of the cell report (before
     commit ce3a04a)
     - The ECO stage stopped after routing with ``can't set "repair":
       variable is array``.
     - The report's count of repair cells reused the name of the flow's
       ``repair`` settings array. The count was renamed, and the layout
       was run again from the routed base.
   * - third ECO layout
     - The report put 23 repair cells under "shared".
     - Repair cells on touched nets that neither a patch cell drives nor
       feeds reached no patch cell and fell into "shared". The report now
       follows a repair cell's driver first, and names such cells "base
       nets" (21 cells); 2 stay shared between two changes.

The patch did not change between these runs, and each layout that
finished had the same 127 patch cells and 75 repair cells.

Layout
------

The ECO stage (``make eco-layout``, 4 threads) reports its new cells by kind
and by change in ``7_eco_cells.txt``. A repair cell takes the change of the
patch cell that drives its net, and "base nets" marks repair cells on
touched nets that no patch cell drives or feeds:

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Flops
     - Repair cells
     - Total
   * - run retirement
     - 104
     - 10
     - 48
     - 162
   * - CONTROL
     - 10
     - 1
     - 4
     - 15
   * - ID
     - 2
     - 0
     - 0
     - 2
   * - shared (two changes)
     - 0
     - 0
     - 2
     - 2
   * - base nets
     - 0
     - 0
     - 21
     - 21
   * - all
     - 116
     - 11
     - 75
     - 202

The patch cells were placed in fill cleared beside their anchors (1,914
fill cells, 54.4 um2), and the repair cells in 1,131 more (32.1 um2). The
``CONTROL`` flop sits at (79.3, 9.7) um beside ``ENABLE`` bit 0, on its
clock leaf ``clknet_leaf_77_core_clk`` and behind it in scan chain 0, and
the master's AND2 at (119.3, 77.0) um, about 107 um away (Manhattan). Repair
added four cells to the ``CONTROL`` nets: the BUFx3 that drives the wire
to the master, two BUFx2 and one hold buffer (HB1xp67).

.. list-table::
   :header-rows: 1

   * - Figure (flow, global-route estimate)
     - After the patch
     - After repair
   * - setup WNS at SS
     - -182.4 ps
     - +33.6 ps
   * - hold WNS at SS
     - +32.5 ps
     - +32.5 ps
   * - hold WNS at FF
     - -6.4 ps
     - +7.7 ps

The misses after the patch are those of the run-retirement change, which
the same repair mends (record The run-retirement ECO on the routed base).
After detailed routing (0 router violations, 0 antenna violations) and
extraction the flow read +64.7 ps setup at SS and +7.9 ps hold at FF in the
functional mode, and +444.7 ps setup in shift. ``make eco-check``: 202 cells
added, 11 of them flops, 0 of the base's 33,789 cells moved, resized or
removed; every new flop on a leaf of the base's tree; chains of 607 to 608
flops (spread 1); SLVT 0.8% (282 of 33,991 cells).

The equivalence of the ECO netlist with the patched RTL passed in the
project's own run (``make eco-equiv-logic`` on ``7_eco.v``: EQUIVALENT) and
in sign-off (``equiv`` and ``rtl``).

The CONTROL bit at SS
---------------------

``runs/eco_wire_paths.tcl`` on the ECO layout with run 15's SS parasitics
(``runs/eco_control_paths_SS.txt``, written by that script). The wire to the
master is the longest path of the bit, and it has most of the cycle to
spare:

.. list-table::
   :header-rows: 1

   * - Path (func, SS)
     - Slack
   * - ``run_retire_off`` to the master's ``next_sole`` flop (setup)
     - +750.1 ps (227 ps of data path: clock-to-output 94 ps, the BUFx3 and
       wire 65 ps, the AND2 68 ps)
   * - ``run_retire_off`` to read data bit 0 (setup)
     - +758.1 ps
   * - into ``run_retire_off`` (setup)
     - +474.5 ps
   * - ``run_retire_off`` to the master (hold)
     - +140.8 ps

Run 15: sign-off of the revision
--------------------------------

``signoff run signoff/primdist-eco.toml --record`` from the project's root
on the ECO layout above (commit f0d76fe with the bench patch, 8 threads, 17
minutes)::

    PASS  frozen       8 of 8 items passed, 93 s
            note: clock_tree: frozen.except allows 11 changes
    PASS  slack        42 of 42 items passed, 94 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 1021 s
            note: survivor 16 (all): ... slice.sv:222: g_slice[7].u_slice.release_pipe_valid stuck at 1 ...
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS primdist-eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 revision (run 12)
     - Release 1.1 revision (run 15)
   * - setup slack, func SS
     - +82.4 ps
     - +80.2 ps
   * - hold slack, FF
     - +7.0 ps
     - +6.9 ps
   * - hold slack, SS
     - +29.4 ps
     - +29.5 ps
   * - drop VDD, VSS
     - 1.60%, 1.11%
     - 1.60%, 1.11%
   * - power (workload)
     - 41.47 mW
     - 41.48 mW
   * - cells at synthesis of the patched RTL
     - 26,466
     - 26,160
   * - placed cells
     - 33,960
     - 33,991
   * - timed endpoints
     - 40,300
     - 40,304
   * - testbench runs
     - 12
     - 12 (23 base and directed tests)
   * - cycles per retired primitive, single-owner stream
     - 4.5 (random owners 7.8)
     - 4.5 (random owners 7.8)
   * - mutants, coverage
     - 29 of 30, 20 of 20; 476 lines, 186 branches (100%)
     - 29 of 30, 20 of 20; 481 lines, 189 branches (100%)

Synthesis of the patched RTL gave fewer cells than in release 1.0 although
the RTL grew by the controls; the synthesis of a changed RTL is not
expected to keep its structure, and only the base netlist is patched.

The testbench packs the tests into 12 runs, because the sign-off command
takes at most 12 runs. The bit-set run holds the ten base runs as one run,
each test from its own reset of both domains with its own plusargs; only its
first test (``reset_core``, seed 11 as in the base) starts from random
state, the others from the previous test's end. Its ordered work waits for
the ``CONTROL`` response after each reset, and the base's rules get the
same stimulus, so its cycle numbers differ from the base's own runs.

What was not run or not closed
------------------------------

* No drawn mutant touched the new logic. A copy of the RTL with
  ``RUN_RETIRE_OFF`` tied to 0 and one tied to 1 each failed the bench, and
  so did reload-only gating (finding D3), a gate one cycle late, ``ID``
  left at revision 1, a ``CONTROL`` that ignores ``wstrb``, and a bit not
  cleared by a core reset. These copies are not committed.
* The pipeline model does not hold the bit (Ordering protocol models).
* The survivor of the run-retirement revision remains (release 1.0 open
  item).
