Release 1.0: clean rebuild, release runs and hand-off views
===========================================================

Run 13: make signoff from a clean clone
---------------------------------------

``make signoff`` was run in a fresh clone of commit 2ab2879, with an empty
build folder and no lock folder beside it (so sign-off's ``lock`` check was
not applicable there). It rebuilt synthesis, the floorplan, placement, the
trees, routing and GDS of the base, then synthesis of the patched RTL, the
gate patch and the ECO layout, signed off each revision with the whole run,
and ran the project's own checks on both. It took 31.5 minutes on eight
threads and ended with exit status 0::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS primdist-eco: 30 passed; not applicable: lock, antenna, levels, faults
    eco check: PASS
    eco check failed on each spoiled layout, as it must
    scan test: PASS all 16 chains shift
    equiv: PASS
    XCHECK PASS
    four-state check failed on the unreset credit counter, as it must

Every recorded figure equalled that of runs 11 and 12 (setup slack
80.888 ps and 82.426 ps, hold slack 6.896 ps and 7.023 ps, power 41.429 mW
and 41.473 mW, 9.0 and 4.5 cycles per retired primitive), so the record
check passed within its 2% tolerance with no difference at all. The own
checks of the base (``make signoff-scripts``) passed too: the SLVT share of
the synthesized netlist (0.9%), the floorplan, placement and final-layout
targets with their self-tests, the four-state check and its planted fault,
and the scan shift through all 16 chains of the final netlist with the
cut-chain test.

The first attempt of this run, in a fresh clone of commit ed40c5a, stopped
at the ECO layout's stamp after the base was built, because the gate patch
was not yet made there (``md5sum: build/eco/patch/patch.tcl: No such
file``); earlier builds had made the patch by hand. Commit b2f046a makes
the patch a prerequisite of that stamp.

Run 14: release runs
--------------------

With the build folder of run 13, ``signoff run CONFIG --release`` was run
for each revision, one after the other on ten cores, from the project's
checkout of commit d08568d, where the lock folder is present. That commit
differs from 2ab2879 only in the ECO picture, its make rule and the ECO
record: the RTL, scripts, configurations and limits are the same.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - lock, record
   * - base (``signoff/primdist.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - pass, 23 of 23 figures within 2%
   * - run-retirement (``signoff/primdist-eco.toml``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - pass, 24 of 24 figures within 2%

Nothing is pending, so the release bars left nothing open.

Hand-off views
--------------

``make handoff`` was run on the layouts of run 13 and built the views of
both revisions in about three minutes, each after its checks had passed
(the LEF's size, pins, supplies and obstructions; both Liberty models
parsed, with the same pins and arcs, every clock-to-output and setup table
faster or smaller at FF; both SPEF files annotated on the netlist; both
SDC files read with both clocks). Their checksums are in the integration
notes, section Views. The views built on the rebuild of commit b2f046a have
the same checksums, except the two GDS streams, which differ only in the
records that carry the time of writing.

CI
--

``.ci/run`` in a fresh clone of commit c77ad18, with an empty build folder,
passed all six steps in 7.9 minutes (function checks of both revisions,
placement, equivalence of the placed netlist, ``--early`` on the placed DEF
and the target checks): ``6 passed, 0 failed``.
