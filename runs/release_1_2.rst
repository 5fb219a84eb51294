Release 1.2: clean rebuild of three levels, release runs and hand-off views
===========================================================================

Run 22: make signoff from a clean clone
---------------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit 6391429 beside
the project's lock folder, with an empty build folder. It rebuilt the base,
the run-retirement revision (synthesis of the patched RTL, gate patch and
ECO layout on the routed base) and the 1.125 GHz grade (synthesis at
888.89 ps, floorplan, placement, clock tree, routing, final stage, timing
ECO and GDS), signed off each with the whole run, and ran the project's own
checks on all three. It took 103.7 minutes while drc draws and release
runs shared the machine, and ended with exit status 0::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS primdist-eco: 31 passed; not applicable: antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-fast: 30 passed; not applicable: frozen, antenna, levels, faults
    tile check failed on the spoiled pins, as it must
    scan test: PASS all 16 chains shift
    equiv: PASS
    XCHECK PASS
    vt_share: PASS SLVT share 4.2% is within 35.0%
    assert fault: the bench stopped on the synchronizer's assertion, as it must

The last six lines are the grade's own checks (``signoff-scripts-fast``);
each of the base's and the revision's own checks passed as in run 16.

The lock was compared in all three runs (``PASS lock``), and every record
check passed, so each figure lies within 2% of ``runs/signoff.csv``; the
figures of the base and the revision equal those of runs 11 and 15, and the
grade's those of run 21. The grade's rebuilt DEF and netlist equal, line for
line, those of the layout that runs 20 and 21 signed off and the drc draws
of run 24 read. The ``FAIL`` lines in the log come from the self-tests,
which run a check on a spoiled copy and pass only when it fails.

Run 23: release runs
--------------------

``signoff run CONFIG --release`` was run for each level with an output
folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Where
     - Verdict
   * - base (``signoff/primdist.toml``)
     - build folder of run 22, ``-j 3``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
   * - run-retirement revision (``signoff/primdist-eco.toml``)
     - build folder of run 22, ``-j 4``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
   * - speed grade (``signoff/primdist-fast.toml``)
     - the working build folder, whose grade layout equals run 22's in DEF
       and netlist, ``-j 4``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults

Hand-off views
--------------

``make handoff HANDOFF_THREADS=4 -j 3`` in the build folder of run 22 built
every view of the three levels in 1.9 minutes, each after its checks had
passed (120 PASS lines, no FAIL). The grade's functional models and SDC
are made at 888.885 ps. Every view of the base and the revision equals the
file of release 1.1 but the GDS, whose stream records carry the time it was
written. The checksums stand in the integration notes (section Views).

The test command ``.ci/run`` passed in a fresh clone of commit 777e7de with
the lock folder beside it, 10 of 10 steps in 20.7 minutes while the machine
was shared with the runs above (``check-function-fast`` 270 s,
``check-early-fast`` 90 s).
