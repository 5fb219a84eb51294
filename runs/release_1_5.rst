Release 1.5: clean rebuild of six levels, release runs and hand-off views
=========================================================================

Run 42: make signoff and make handoff from a clean clone
--------------------------------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit a5c377c
beside the project's lock folder, with an empty build folder, and
``make handoff -j 4`` after it in the same clone. It rebuilt the base, the
run-retirement revision, the grade with spare cells, revision 3, the
compact derivative and the compact derivative's speed grade to GDS, signed
each off with the whole run, and ran every level's own checks. It exited 0
after 191 minutes (11,476 s), with release runs and drc draws sharing the
machine::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS primdist-eco: 31 passed; not applicable: antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-fast: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-fast-eco: 32 passed; not applicable: antenna, levels
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-compact: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-compact-fast: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff exit 0 after 11476 s

The rebuilt DEF and netlist of every level, and the sixth level's
synthesized netlist, equal line for line those of the working build, whose
layouts runs 31 and 39 signed off and which run 32 had matched line for
line for the five released levels. The sixth level's own checks passed in the
clone, the port comparison among them (``PASS`` on both compact levels) and
the port-register skew check (24.379 ps at SS, as in run 39).

``make handoff -j 4`` then built the views of all six levels from those
layouts at the same commit, with every check of the views passed, and
exited 0 after 275 s (``make handoff exit 0 after 275 s``). Every view of
the five released levels but the GDS, whose stream records carry the time
it was written, has the checksum of release 1.4. The sixth level's pin
order and bump map equal the compact's byte for byte. Nothing was changed
after a5c377c for either run, so release 1.5 is that commit.

Run 43: release runs
--------------------

``signoff run CONFIG --release`` was run for each level in the clone of
run 42, one or two at a time beside it, each with ``-j 4`` and an output
folder of its own (``build/signoff/release-NAME``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time (s)
   * - base
     - SIGNOFF PASS, 30 passed
     - 987
   * - run-retirement revision
     - SIGNOFF PASS, 31 passed
     - 1,994
   * - grade with spare cells
     - SIGNOFF PASS, 30 passed
     - 1,926
   * - revision 3
     - SIGNOFF PASS, 32 passed
     - 2,628
   * - compact derivative
     - SIGNOFF PASS, 30 passed
     - 1,911
   * - compact derivative's speed grade
     - SIGNOFF PASS, 30 passed
     - 1,837

Not run at the release commit: ``.ci/run`` (its 20 steps ran in a fresh
clone at commit 6b364d6 with the later Makefile's CI targets, in 661 s on
a busy machine, and CI runs again on every landing).
