Release 1.1: clean rebuild, release runs and hand-off views
===========================================================

Run 16: make signoff from a clean clone
---------------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit d78c64b
beside the project's lock folder, with an empty build folder. It rebuilt
the base (synthesis to GDS), then synthesis of the patched RTL, the gate
patch with both changes and the ECO layout, signed off each revision with
the whole run, and ran the project's own checks on both. It took 34.9
minutes and ended with exit status 0::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS primdist-eco: 31 passed; not applicable: antenna, levels, faults
    eco check: PASS
    eco check failed on each spoiled layout, as it must
    scan test: PASS all 16 chains shift
    equiv: PASS
    XCHECK PASS
    four-state check failed on the unreset credit counter, as it must

The lock was compared in both runs (``PASS lock``). Both record checks
passed, and every figure equalled that of runs 11 and 15 up to the rounding
of ``runs/signoff.csv``. The
rebuilt ECO stage reported the same cells by change as run 15 (CONTROL 10
gates, 1 flop and 4 repair cells, ID 2 gates, run retirement 104 gates, 10
flops and 48 repair cells) and ``make eco-check`` 202 added cells with 0 of
the base's cells moved, resized or removed. The ``FAIL`` lines in the log
come from the self-tests, which run each target check on a spoiled copy and
pass only when it fails.

Run 17: release runs and hand-off views
---------------------------------------

In the build folder of run 16, ``signoff run CONFIG --release -j 8`` was
run for each revision, one after the other, with the lock folder beside
the clone.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - lock, record
   * - base (``signoff/primdist.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults (11.8 minutes)
     - pass (2 of 2), 23 of 23 figures within 2%
   * - run-retirement revision (``signoff/primdist-eco.toml``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
       (19.3 minutes)
     - pass, 24 of 24 figures within 2%

``make handoff HANDOFF_THREADS=4`` on the same layouts built every view of
both revisions in 4.2 minutes, the shift-mode models included, each after
its checks had passed (the abstract's pins, supplies and blockages; per mode
both Liberty models parsed with the same pins and arcs, named by mode and
corner, a pin group for every port, the clock arcs, every clock-to-output
and setup table smaller at FF, and in the shift models the scan ports'
arcs on their chains' clocks; both SPEF files annotated; both SDC files
read). The checksums are in the integration notes, section Views. Each
base view that release 1.0 also had equals its 1.0 file, except the GDS,
in which only the BGNLIB record and the 225 BGNSTR records (the time of
writing) differ.

CI
--

``.ci/run`` in a fresh clone of commit ef6c946 (the release commit with the
ECO picture), with an empty build folder, passed all six steps in 13.4
minutes, while the release runs used eight of the machine's cores:
``6 passed, 0 failed``. The revision's function checks took 533 s of it.
