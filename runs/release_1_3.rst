Release 1.3: clean rebuild of four levels, release runs and hand-off views
==========================================================================

Run 27: make signoff from a clean clone
---------------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit 1c6153f
beside the project's lock folder, with an empty build folder. It rebuilt the
base, the run-retirement revision, the grade with spare cells (synthesis at
888.89 ps to GDS) and revision 3 (synthesis of its RTL, the metal change on
the grade's routed layout and its GDS), and signed each off with the whole
run. It took 98 minutes while drc draws shared the machine::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS primdist-eco: 31 passed; not applicable: antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-fast: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS primdist-fast-eco: 32 passed; not applicable: antenna, levels

Every recorded figure lay within its tolerance, and the rebuilt DEF and
netlist of every level equal those of runs 11, 15, 25 and 26 line for line.
The project's own checks of the base and the revision passed. Those of the
grade stopped at the four-state check, whose simulator had no model of the
tie cells that the grade's RTL now instantiates, and the equivalence run of
the grade and revision 3 gave no answer with the spare flops in the netlist
(found in the working tree meanwhile). Both were fixed in the checks alone
(commits e8866af and 1c966f6), and ``make
signoff-scripts-fast signoff-scripts-fast-eco`` was run again in the same
clone after ``git pull`` to commit ce916de, on the same layouts:

::

    tile check failed on the spoiled pins, as it must
    scan test: PASS all 16 chains shift            (grade, then revision 3)
    scan test: PASS the cut chain 3 was found
    XCHECK PASS                                    (grade, then revision 3)
    four-state check failed on the unreset credit counter, as it must
    equiv: PASS                                    (grade, then revision 3)
    vt_share: PASS SLVT share 3.7% is within 35.0%
    assert fault: the bench stopped on the synchronizer's assertion, as it must
    spare check failed on the spoiled layout, as it must
    mask list: PASS no layer outside M1-M4 and V1-V3 differs
    mask-list-selftest: PASS
    own checks exit 0 after 2943 s

The spare check passed on the grade (352 spares, revision 2, faults 0) and
on revision 3 (2 used, revision 3, faults 0) in the hand-off run below.

make signoff therefore ended with exit status 2, and the own checks of the
grade and revision 3 passed in the second run in that clone.

Run 28: release runs
--------------------

``signoff run CONFIG --release`` was run for each level in the clone of
run 27, two side by side, each with ``-j 4`` and an output folder of its
own.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - base (``signoff/primdist.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 20 minutes
   * - run-retirement revision (``signoff/primdist-eco.toml``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - 41 minutes
   * - speed grade with spares (``signoff/primdist-fast.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 40 minutes
   * - revision 3 (``signoff/primdist-fast-eco.toml``)
     - SIGNOFF PASS, 32 passed; not applicable: antenna, levels
     - 50 minutes

The runs took longer than run 27's because the own checks, the hand-off
and CI shared the machine.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=2`` in the clone of run 27 built the views
of all four levels after their checks had passed. A first call with
``-j 2`` stopped at the copy of the mask list into the hand-off folder
(``cp: cannot stat``), after the list and its self-test had passed and
with the file present when looked at afterwards. The cause, likely two
jobs of the parallel call on one folder, was not traced. Run again without
``-j``, the hand-off passed in 11 minutes. Every base
and eco view equals release 1.1's but the GDS. The checksums, the mask
list (M2, M3, M4, V1, V2, V3) and the spare lists stand in the integration
notes (section Views).

CI
--

``.ci/run`` passed in a fresh clone of commit ce916de with the lock folder
beside it, 12 of 12 steps in 23.2 minutes while the release runs shared the
machine (``check-function-fast-eco`` 260 s, ``ci-mask-selftest`` 18 s).
