Building
========

You need the machine's EDA image (the sign-off command ``signoff``, OpenROAD,
Verilator, and the synthesis, place-and-route, simulation and equivalence
tools listed in ``tools/README.rst``). Every result is rebuilt from the
committed files by make, into ``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``.ci/run``
     - the test command: the checks below, with a pass/fail count
   * - ``make check-function``
     - ``signoff run signoff/primdist.toml --only lock,design,bench,mutants,coverage``
   * - ``make bench``
     - every testbench run in Verilator
   * - ``make proof-release-middle``
     - the proof, on every level's RTL and for each engine, that a slice's
       middle release register holds zero while its clock gate is shut, so
       that the mutant holding that gate open changes no output; with
       ``proof-release-middle-selftest``, which must find a counterexample on
       a copy whose gate shuts too early
   * - ``make check-scan-tie``
     - the scan output check on every level's RTL
       (``tests/scan/scan_tie_tb.sv``): every ``scan_out`` bit reads 0 at
       each ``core_clk`` edge in functional use with traffic at the ports
       and in scan shift with ``scan_in`` toggling; with a fault run on a
       copy whose scan outputs are tied to 1, which must fail
   * - ``make model``
     - the Murphi models of the ordering protocol (outside CI)
   * - ``make synth``
     - synthesis, with the SLVT share check
   * - ``make place``
     - floorplan, scan swap, global placement, scan stitch and timing reports
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make check-early``
     - ``signoff run --early`` on the placed DEF
   * - ``make check-targets``
     - the floorplan and scan target check, and its self-test
   * - ``make check-sync``, ``check-sync-final``
     - the synchronizer rule check (``flow/check/sync_rules.py``) on the
       placed and on the final netlist: every register that another
       domain's reset synchronizer reaches through logic alone, and the
       stage after it, must match the scan swap's and stitcher's patterns
       and the setup's ``scan(synchronizers)``, and be a plain flop; with a
       self-test on a copy whose ``u_sync`` instance is renamed, which must
       fail on both stages. The suffixes ``-eco`` (final only), ``-fast``,
       ``-fast-eco`` (final only), ``-compact``, ``-compact-fast`` and
       ``-compact-lp`` run it on the other levels; each level's own checks
       of ``make signoff`` take the final netlist's
   * - ``make check-function-eco``
     - the same for the run-retirement revision (``signoff/primdist-eco.toml``)
   * - ``make bench-eco``
     - every testbench run of the revision, on the patched copy
   * - ``make final``
     - the base to GDS: clock trees, routing, fill and the final reports
   * - ``make eco-synth eco-layout``
     - the revision: synthesis of the patched RTL, the gate patch and the
       ECO layout on the routed base
   * - ``make eco-check``
     - the ECO against its base: moved and resized cells, clock leaves,
       scan chains and the SLVT share
   * - ``make check-function-fast``, ``bench-fast``
     - the grade's design and testbench checks (``signoff/primdist-fast.toml``),
       and every testbench run of the grade
   * - ``make fast-place``, ``fast-eco``, ``fast-gds``
     - the grade from synthesis at 1.125 GHz to placement, to its timing ECO
       on the routed layout, and to GDS (``build/fast/``)
   * - ``make check-early-fast``, ``check-targets-fast``
     - ``signoff run --early`` on the grade's placement, and its target and
       same-tile checks with their self-tests
   * - ``make fast-spares``, ``fast-spares-selftest``
     - the grade's spare-cell list and check, and its self-test
   * - ``make check-function-fast-eco``, ``bench-fast-eco``
     - revision 3's design and testbench checks
       (``signoff/primdist-fast-eco.toml``), and every testbench run of it
   * - ``make fast-eco-synth fast-eco-layout fast-eco-gds``
     - revision 3: synthesis of its RTL, the metal change on the grade's
       routed layout (``build/fast-eco/``) and its GDS
   * - ``make fast-eco-masks``, ``ci-mask-selftest``
     - the mask list of revision 3 against the grade, and the mask list's
       self-test on a small layout of kit cells
   * - ``make compact-src``, ``compact-place``, ``compact-gds``
     - the derivative's copied sources with their byte comparison and its
       self-test, and its layout to placement and to GDS
       (``build/compact/``)
   * - ``make check-early-compact``, ``check-targets-compact``
     - ``signoff run --early`` on the derivative's placement, and the
       rectangle's target check with its self-test
   * - ``make compact-ports-signoff``
     - the flow's port slacks on the derivative's final layout against a
       sign-off timing run, and the comparison's self-test
   * - ``make compact-fast-src``, ``compact-fast-place``, ``compact-fast-gds``
     - the compact derivative's speed grade: its copy of the grade's
       sources with the byte comparison and its self-test, and its layout
       to placement and to GDS (``build/compact-fast/``)
   * - ``make check-early-compact-fast``, ``check-targets-compact-fast``
     - ``signoff run --early`` on its placement, and the target check,
       the utilization limit's self-test and the same-tile check against
       the compact's floorplan, each with its self-test
   * - ``make compact-fast-port-skew``, ``compact-fast-ports-signoff``
     - its port-register skew check at SS, TT and FF with a self-test, and
       the port comparison with a sign-off timing run
   * - ``make compact-lp-src``, ``compact-lp-place``, ``compact-lp-gds``
     - the compact derivative's power recovery: its copy of the compact's
       sources with the byte comparison and its self-test, the level's
       patch applied to a second copy, and its layout to placement and to
       GDS (``build/compact-lp/``)
   * - ``make check-function-compact-lp``
     - the power recovery's design and testbench checks
       (``signoff/primdist-compact-lp.toml`` with ``--only
       lock,design,bench``) on the compact's sources with its own patch
   * - ``make check-early-compact-lp``, ``check-targets-compact-lp``
     - ``signoff run --early`` on its placement, and the target check, the
       utilization limit's self-test and the same-tile check against the
       compact's floorplan, each with its self-test
   * - ``make compact-lp-port-skew``, ``compact-lp-ports-signoff``
     - its port-register skew check at SS, TT and FF with a self-test, and
       the port comparison with a sign-off timing run
   * - ``make compact-lp-power-compare``, ``compact-lp-trace-compare``
     - the power of an idle interval and of the ``all_ordered`` test
       against the compact's, and the ports of its RTL against the
       compact's on every run of the locked bench, each with a self-test
       (``compact-lp-power-selftest``, ``compact-lp-trace-selftest``)
   * - ``make compact-lp-repeated-inputs``, ``compact-lp-hold-table``
     - the count of gates with a repeated input in its final netlist, and
       the table of hold slack at FF by endpoint group on the compact's
       layout, the flow's extraction against sign-off's parasitics, with
       its self-test (``compact-lp-hold-selftest``)
   * - ``make compact-lp-stage-power``
     - the flow's power estimate of one of its stages (``4_cts`` unless
       ``COMPACT_LP_POWER_STAGE`` names another) on a sign-off run's
       workload activity
   * - ``make signoff``
     - both revisions, the grade, revision 3, the compact derivative, its
       speed grade and its power recovery rebuilt, each signed off by the
       whole sign-off run, then the project's own checks on all seven
       (``signoff-scripts``, ``signoff-scripts-eco``,
       ``signoff-scripts-fast``, ``signoff-scripts-fast-eco``,
       ``signoff-scripts-compact``, ``signoff-scripts-compact-fast``,
       ``signoff-scripts-compact-lp``). ``signoff-base``, ``signoff-eco``,
       ``signoff-fast``, ``signoff-fast-eco``, ``signoff-compact``,
       ``signoff-compact-fast`` and ``signoff-compact-lp`` do one.
   * - ``make handoff``
     - the hand-off views of all seven levels, with their checks and
       checksums, the spare lists, the mask list and the bump map of the
       three compact levels (Integration notes, section Views)

Kit facts
---------

The LEF abstract carries no antenna data, because the kit has no antenna
rules: the antenna check of every sign-off run is not applicable ("the kit
has no antenna rules"). The chip's antenna check therefore has nothing from
the block to use. This is a property of the kit, not an open defect of the
block.
