Release 1.4: clean rebuild of five levels, release runs and hand-off views
==========================================================================

Run 32: make signoff from a clean clone
---------------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit abf8e85
beside the project's lock folder, with an empty build folder. It rebuilt
the base, the run-retirement revision, the grade with spare cells,
revision 3 and the compact derivative (synthesis of its copied sources at
1066.67 ps to GDS), signed each off with the whole run, and ran every
level's own checks. It exited 0 after 184 minutes, while
release runs, drc draws and CI shared the machine::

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

The rebuilt DEF and netlist of every level, and the derivative's
synthesized netlist, equal those of runs 27 and 31 line for line. The
figures equal the README's:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Drop
     - Cells, synthesis and placed
     - Cycles per retired primitive
   * - base
     - +80.888
     - +6.896
     - 41.43
     - 1.60%
     - 26,126, 33,789
     - 9.0
   * - run-retirement revision
     - +80.180
     - +6.945
     - 41.48
     - 1.60%
     - 26,160, 33,991
     - 4.5
   * - grade with spare cells
     - +35.508
     - +8.947
     - 49.31
     - 1.83%
     - 26,035, 34,571
     - 4.5
   * - revision 3
     - +35.507
     - +8.947
     - 49.31
     - 1.83%
     - 26,093, 34,571
     - 4.4 (after a write of 0, over the testbench's window of 2,000
       cycles from 800 cycles into the stream, cut to one decimal; the
       stream's figure is 4.5, two retirements per 9-cycle rotation)
   * - compact derivative
     - +38.455
     - +7.160
     - 41.10
     - 1.66%
     - 26,136, 34,197
     - 4.5

Run 33: release runs and hand-off
---------------------------------

``signoff run CONFIG --release`` was run for each level in the clone of
run 32, one or two side by side, each with ``-j 4`` and an output folder of
its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - base (``signoff/primdist.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 21 minutes
   * - run-retirement revision (``signoff/primdist-eco.toml``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - 44 minutes
   * - speed grade with spares (``signoff/primdist-fast.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 40 minutes
   * - revision 3 (``signoff/primdist-fast-eco.toml``)
     - SIGNOFF PASS, 32 passed; not applicable: antenna, levels
     - 52 minutes
   * - compact derivative (``signoff/primdist-compact.toml``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 35 minutes

The hand-off of the derivative needed two changes after commit abf8e85,
both in files that ``make signoff`` does not read. The pin order and
abstract scripts took the base's notch for the rectangle and refused its
east pins above the notch's height, and the model check failed one setup
table of ``scan_in[11]`` whose requirement is 0.09 ps at SS and 1.02 ps at
FF, a near-zero requirement that passes zero as the clock tree shrinks.
Commits 9a2cfa7 and c6a9137 give the hand-off the derivative's outline and
judge setup tables from 5 ps at SS, and the model check still fails on
models of the two corners swapped (926 of 926 tables). The clone was then
moved to that commit and ``make handoff -j 2`` built the views of all five
levels in 8 minutes with exit 0, every check and self-test passing. The
views of the four released levels equal the checksums of release 1.3 but
the GDS, whose checksum changes with each stream, and the derivative's
equal those built in the working tree from the layout of run 31 but the
GDS.

``.ci/run`` passed in a fresh clone of commit 9230c2b: 16 of 16 steps in
32 minutes, run at a low priority beside the sign-off runs. It passed again
in a fresh clone of commit 571805c, after the hand-off fixes, in 24 minutes
on an otherwise idle machine.

Not checked
-----------

The derivative's drc draws (run 34) read its layout of run 31, which run 32
rebuilt equal in DEF and netlist but streamed anew.
