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
  log line says that each port "had lost its buffer", which is true of
  ``core_rst_n`` only.
- The spare check followed the scan chain's net through buffers alone, and
  on the compact repair had put an inverter pair before
  ``spare_22_flop_0``'s scan input. It now follows inverters too and fails
  on an odd count, and its self-test plants one inverter (commit 501b71c).
