Release notes
=============

Release 1.6 (in preparation)
----------------------------

Release 1.6 adds ``primdist-compact-lp``, the power recovery of the compact
derivative for a chip whose power budget counts the distributor's cells
apart from its memories. It keeps the compact's function, clocks, port
budgets, uncertainty, derates and tile, with the compact's pins, their
order, bump map and grid. Its sources are copies of the compact's,
compared byte for byte, with the level's own patch applied after the
comparison (``compact-lp/power.patch``). The patch puts 36 clock gates on
register groups that hold their value at the workload: the slices'
ownership copies, the owner rows and register storage, the token fields of
empty ring slots, the master's window, token and retirement total, the
credit wait counters and the queues' valid bits. Every gate of a group with
a synchronous reset opens in reset. The clock tree is built without BUFx12f
buffers, hold margins are set by endpoint group, and the routed layout goes
through a power recovery stage and a timing ECO on sign-off's parasitics.

Release 1.6 also repairs two faults of the register slave that every level
of releases 1.0 to 1.5 carries (design review, cases M1 and M2). A core
reset now moves ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
only just after ``axi_clk`` edges, through two ``axi_clk`` flops that
sample the core reset, so an AXI master that stays out of a core reset
sees the same handshakes as the block; and ``ORDERED_IDLE`` stays 0 while
an ordered primitive waits in the input buffer. The locked testbench holds
both rules. The two flops that bring the core reset to the readies are
the bit synchronizer ``sync_bit``, instantiated as ``u_regs.u_sync``, so
that the layout flow's synchronizer rules keep them plain and off the scan
chains (case M3), and ``make check-sync`` holds every level's netlists to
those rules. The grade's early clock of the core reset synchronizer, its
trim and the reset-release false path, which served the old ready path,
are gone. The compact's tile is fixed at the rectangle of release 1.4,
which the compact's levels share. The repair is in the shared sources, so
all seven levels were laid out again from them and signed off in runs 73
to 84 (record Bit synchronizer wrapper): the base, the grade, the compact
derivative, its grade and its power recovery by their flows, the
run-retirement revision by its gate patch on the new base, and revision 3
by its metal change on the new grade. The figures are in the README and in
the table Repaired layouts below. On the way the grade's clock stage gained two steps: it puts a
buffer back at every input port that reaches logic after its repair, and
it places each macro's clock buffer midway between the nearest VDD and VSS
straps instead of at the end of the channel's rails, where it gave the
grade's worst drop.

On its layout of the wrapped sources the power recovery signed off in run
84 with 39.47 mW at the workload (goal at most 39.66 mW), its cells drawing
8.05 mW against the compact's 9.82 mW (run 82), setup +26.5 ps at SS, hold
+10.1 ps at FF, a drop of 1.42% and 1.24%, 14,728 um2 at 54.78% starting
utilization and 36,065 placed cells.

The release is not yet declared. ``make signoff`` of the seven levels,
``make handoff`` and ``signoff run --release`` on each level have not been
run in a fresh clone at a commit that holds the repair; until they pass,
release 1.5 (commit a5c377c) is the latest release. Fresh clones of
commits b65d840 and 7c990e3 with empty build folders rebuilt the seven
layouts of runs 73 to 84 byte for byte in DEF and netlist (run 85). The
power recovery's first layout on the repaired sources had drawn 39.806 mW
at sign-off, above its goal (run 60); a clock tree setting for its
placement took it back under the goal (run 61), and it holds on the
wrapped sources (run 84). Every level passed its own checks on its layout
of the wrapped sources but two parts of the compact levels' port
comparisons (Open items). A proof on the RTL of every level shows that the
one mutant that survives sign-off's draw changes no output in the
functional mode (run 68). CI gives the compact levels a lane of their own
and ends it with that proof and the scan output check of every level's RTL
(run 87), and runs the synchronizer rule check after each placement.

.. image:: images/compact_lp_layout.png
   :alt: final layout of the power-recovered compact derivative in the compact's rectangle

The level's ECO layout of run 84 (``make compact-lp-picture``), and the
cells' power by region beside the compact's on the layouts of runs 31 and
49, before the repair (``make compact-lp-power-map``):

.. image:: images/compact_lp_power.png
   :alt: power density of the cells of the compact derivative and of its power recovery in 5 um bins, on one colour scale

Release 1.5
-----------

Release 1.5 adds ``primdist-compact-fast``, the 1.125 GHz grade of the
compact derivative for its chip with 36 Gb/s GDDR7: the grade's revision 2
at 888.89 ps and 1777.78 ps, in the compact's tile with its pins, their
order and its bump map. Its sources are copies of the grade's patched
sources, compared byte for byte (``make compact-fast-src``), and it needed
no RTL change. Its grid is strengthened inside the block at the macros'
rail ends (M8 feeders with via stacks, and M9 straps widened about their
centres), which took the drop from 1.94% and 2.04% to 0.70% and 0.84%
(runs 35 and 39). The core reset synchronizer is clocked 24.4 ps ahead,
the smallest lead found that leaves the readies 10 ps. It signed off in
run 39 with setup +15.9 ps at SS, hold +7.4 ps at FF, 49.36 mW, 14,728 um2
at 54.77% starting utilization and 37,202 placed cells. The five released
levels are unchanged.

The release is commit a5c377c. ``make signoff`` in a fresh clone of that
commit with an empty build folder and the lock beside it rebuilt all six
levels, gave SIGNOFF PASS for each with every recorded figure within its
tolerance, passed every level's own checks and exited 0 (191 minutes), and
``make handoff`` in the same clone at the same commit exited 0 (run 42 in
``runs/``). The DEF and netlists of all six equal, line for line, those of
the layouts signed off in runs 31 and 39 and rebuilt in run 32.
``signoff run --release`` then passed on each of the six levels in that
clone (run 43). CI now runs its 20 steps in three lanes side by side, in
661 s on a busy machine. The drc draws on the new layout are in run 41.

The README was cut to about 150 lines; the sections of releases 1.0 to
1.4, the full table and the full closed and open lists stand on this page,
and the make targets on the build page.

.. image:: images/compact_fast_layout.png
   :alt: final layout of the compact derivative's speed grade in the compact's rectangle

The level's ECO layout of run 39 (``make compact-fast-picture``), with its
congestion at the route stage's global route in
``doc/images/compact_fast_congestion.png`` and its drop at sign-off in
``doc/images/compact_fast_drop.png`` (floorplan page, section Speed grade
of the compact derivative).

.. image:: images/compact_fast_congestion.png
   :alt: share of the tracks used or reserved in each gcell of the compact derivative's speed grade at the route stage's global route

Release 1.4
-----------

Release 1.4 adds the compact derivative ``primdist-compact``: the grade's
revision 2 (run retirement with the driver controls, ``ID`` revision 2 from
the kept tie pairs, the grade's spare islands) at the base's clocks, laid
out in a plain rectangle of 149.040 um by 98.820 um (14,728 um2) from
54.70% starting utilization, as the block's area recovery for a chip
without the command processor tile. Its sources are copies of the grade's
patched sources, which ``make compact-src`` compares byte for byte, so the
locked testbench and the revision's bench patches apply unchanged. Its
design description (``compact/design.json``), flow settings
(``flow/primdist-compact/``), bump map, pin order, sign-off configuration
(``signoff/primdist-compact.toml``) and build folder (``build/compact/``)
are its own. The four released levels are unchanged.

The release is commit abf8e85. ``make signoff`` in a fresh clone of that
commit with an empty build folder and the lock beside it rebuilt all five
levels, gave SIGNOFF PASS for each with every recorded figure within its
tolerance (record 23 of 23, 24 of 24, 23 of 23, 23 of 23 and 23 of 23),
passed every level's own checks and exited 0 (run 32 in ``runs/``, 184
minutes on a machine shared with release runs and drc draws). The DEF and
netlists of all five equal, line for line, those of runs 27 and 31.
``signoff run --release`` then passed on each level in that clone (run
33), and ``.ci/run`` passed in a fresh clone (16 of 16 steps in 32 minutes,
at a low priority beside the sign-off runs, and again in 24 minutes at
commit 571805c after the hand-off fixes). The drc draws on the
derivative's layout are in run 34.

The derivative's hand-off needed two changes after abf8e85, in files that
``make signoff`` does not read (commits 9a2cfa7 and c6a9137): the pin order
and abstract scripts now take the derivative's rectangle in place of the
base's notch, and the model check judges setup tables from 5 ps at SS, so
that a near-zero requirement of ``scan_in[11]`` (0.09 ps at SS, 1.02 ps at
FF) is not taken for swapped corners. ``make handoff`` built the views of
all five levels from those commits on the layouts of run 32, and the
integration notes list their checksums. The release's ``make signoff`` was
therefore not repeated at the commit of the hand-off fixes (Open items).

.. image:: images/compact_layout.png
   :alt: placement of the compact derivative in its rectangle, with two columns of FIFO macros in each slice band, the table banks at the top and the region guides

The compact derivative's final layout of run 31 (``make compact-picture``),
with its congestion at the route stage's global route in
``doc/images/compact_congestion.png`` (``make compact-congestion-picture``)
and its drop at sign-off in ``doc/images/compact_drop.png`` (``make
compact-drop-map``).

.. image:: images/compact_congestion.png
   :alt: share of the tracks used or reserved in each gcell of the compact derivative at the route stage's global route, with the gcells that have a layer over its capacity

.. image:: images/compact_drop.png
   :alt: static IR drop of the compact derivative at sign-off, VDD on the left and VSS on the right, with the macros blanked

Release 1.3
-----------

Release 1.3 lays the grade out again with spare cells and metal-programmable
revision bits, and adds its revision 3, ``primdist-fast-eco``, a change in
metal alone on that layout. The grade keeps its function (``ID`` revision
2), its locked limits and testbench, tile, pins, pin order, bumps, macros
and layers. It carries 32 islands of eleven spare cells (352 cells, 1.02%
of its placed cells), placed after global placement and before the tree
and kept by every later step, and reads ``ID`` bits 15:8 from eight kept
tie pairs (floorplan page, section Spare cells). In revision 3,
``CONTROL.RUN_RETIRE_OFF`` is 1 after a core reset and ``ID`` reads
revision 3, so a driver that never writes ``CONTROL`` gets the base's
ordering (interface page, section Revision 3 of the speed grade). Its
patches stand in ``eco/revision3/`` and its layout script in
``flow/primdist-fast-eco/``, which connects two spare gates and swaps one
tie on the grade's routed layout, routes the seven changed nets alone on M1
to M4 and changes no instance. The grade's views of release 1.2 are
withdrawn (integration notes, section Revisions).

The release is commit 1c6153f, with the own checks' fixes of commits
e8866af to ce916de. ``make signoff`` in a fresh clone of 1c6153f with an
empty build folder and the lock beside it rebuilt the base, the
revision, the grade with spare cells and revision 3, and gave SIGNOFF PASS
for each with every recorded figure within its tolerance (run 27 in
``runs/``, 98 minutes). The layouts equal, line for line in DEF and
netlist, those that runs 11, 15, 25 and 26 signed off and that the drc
draws read. The own checks of the base and the revision passed in that
run; those of the grade and revision 3 stopped on two faults of the checks
themselves (the four-state check lacked the tie cells' models, and the
equivalence run gave no answer with the spare flops in), which were fixed
in the checks alone, and passed when run again in the same clone on the
same layouts. ``signoff run --release``
then passed on each of the four levels in that clone (run 28), ``make
handoff`` built the views of all four with the mask list and the spare
lists, whose checksums the integration notes list, and ``.ci/run`` passed
in a fresh clone (12 of 12 steps in 23 minutes).

The grade's final layout is drawn in ``doc/images/fast_layout.png`` (``make
fast-picture``) and its drop at sign-off in ``doc/images/fast_drop.png``
(``make fast-drop-map``), both from the layout with spare cells of run 25.
Its spare islands are marked in ``doc/images/fast_spares.png`` (``make
fast-spares-picture``), and the two spares that revision 3 uses in
``doc/images/fast_eco_spares.png`` (``make fast-eco-picture``).

.. image:: images/fast_layout.png
   :alt: placement of the speed grade with spare cells in the base's L-shaped outline, with the ten macros, the region guides of the units and the pin groups on each edge

.. image:: images/fast_drop.png
   :alt: static IR drop of the speed grade at sign-off, VDD on the left and VSS on the right, with the macros blanked

.. image:: images/fast_spares.png
   :alt: the grade's 32 spare islands and its revision tie pairs marked over the logic cells and the register files

.. image:: images/fast_eco_spares.png
   :alt: the same spare islands with the two spares that revision 3 uses marked apart from the free ones

Release 1.2
-----------

Release 1.2 adds the speed grade ``primdist-fast``: the run-retirement
revision of release 1.1, with its ``ID`` and ``CONTROL``, implemented
afresh at 1.125 GHz (888.89 ps) in the same tile, with the same outline,
pins, pin order, macros, layers and bump map. Its RTL is one further patch
(``fast/rtl.patch``) that make applies to a copy of the revision's patched
sources, with its own design description (``fast/design.json``), flow
settings (``flow/primdist-fast/``), sign-off configuration
(``signoff/primdist-fast.toml``) and build folder (``build/fast/``). The
base and the revision are unchanged and rebuild as recorded.

The release is commit 6391429. ``make signoff`` in a fresh clone of that
commit with an empty build folder and the lock beside it rebuilt the base,
the revision and the grade, gave SIGNOFF PASS for each with every recorded
figure within its tolerance, and passed the project's own checks on all
three (run 22 in ``runs/``, exit 0 in 104 minutes). ``signoff run
--release`` then passed on each level (run 23), ``make
handoff`` built the views of all three, whose checksums
``doc/integration.rst`` lists, and ``.ci/run`` passed in a fresh clone
(10 of 10 steps). The grade's layout in that clone equals, in its DEF and
netlist, the one that runs 20 and 21 signed off and that the drc draws
read (run 24).

Release 1.1
-----------

Release 1.1 keeps the base revision of release 1.0 unchanged and replaces
its run-retirement revision by one with driver controls: ``ID`` reads
revision 2, and ``CONTROL.RUN_RETIRE_OFF`` (0x018) falls back to the base's
ordering one rotation after the write (interface, section Turning run
retirement off). The change is a further RTL patch in ``eco/`` and a
further part of the same gate patch on the routed base. The views of the
1.0 revision are withdrawn, so ``ID`` revision 1 always means the base
(integration notes, section Revisions).

The release is commit d78c64b. ``make signoff`` in a fresh clone of that
commit with an empty build folder and the lock beside it rebuilt both
revisions, gave SIGNOFF PASS for each with every recorded figure within its
tolerance (no figure changed beyond the rounding of ``runs/signoff.csv``),
and passed the project's own checks on both
(run 16 in ``runs/``). ``signoff run --release`` then passed on each (run
17), and ``make handoff`` built the views of both, the shift-mode timing
models included, whose checksums ``doc/integration.rst`` lists, and
``.ci/run`` passed in a fresh clone (6 of 6 steps). Every DRC
window of either layout that the drc draws reached is clean; the windows
that no draw reached are listed under Open items.

The run-retirement revision of release 1.1 adds 202 cells in fill beside
the hop registers and the register block and moves none
(``doc/images/eco.png``, made by ``make eco-picture``).

Release 1.0
-----------

Release 1.0 is the base revision and the run-retirement revision of commit
2ab2879. ``make signoff`` in a fresh clone of that commit with an empty
build folder rebuilt both revisions (synthesis, floorplan, placement, trees,
routing and GDS of the base, then the revision's gate patch and ECO layout
on the routed base), signed each off with the sign-off command, and ran the
project's own checks on both (run 13 in ``runs/``). Both gave SIGNOFF PASS.
``signoff run --release`` then passed on each (run 14), and ``make
handoff`` built the views whose checksums ``doc/integration.rst`` lists.
Nothing is pending: there is no ``signoff/pending`` or ``tb/pending``.

RTL freeze of the base is commit f0f7ced (``ORQ_DEPTH`` = 8). The die
outline is a 199.152 um by 99.900 um bounding box with the north-east notch
from x = 139.428 um and y = 59.940 um. The run-retirement revision is a
patch in ``eco/`` that make applies to a copy of the base's sources, with
its own sign-off description (``signoff/primdist-eco.toml``): the base's
RTL and scripts rebuild the base unchanged.

Pictures of the base's clock tree (``doc/images/clock_tree.png``) and
global-route congestion (``doc/images/congestion.png``) are in the record
Closure findings on the signed-off base layout.

Targets and measured results
----------------------------

The table Repaired layouts gives each level's figures on its layout of the
sources of release 1.6, with the register-slave repair and its bit
synchronizer (runs 73 to 84, record Bit synchronizer wrapper), against the
same targets as below. The SLVT share is that of the final netlist.
Starting utilization is the floorplan stage's, after the scan swap with
spares and placed taps.

.. list-table:: Repaired layouts
   :header-rows: 1

   * - Level
     - Run
     - Setup (func, SS)
     - Hold (FF)
     - Power (mW)
     - Drop (VDD, VSS)
     - Placed cells
     - Starting utilization
     - SLVT share
     - Testbench, mutants, coverage
   * - ``primdist`` (base)
     - 73
     - +82.8 ps
     - +4.3 ps
     - 41.42
     - 1.53%, 1.24%
     - 34,278
     - 45.80%
     - 0.3%
     - 10 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-eco`` (run-retirement revision)
     - 74
     - +18.7 ps
     - +4.6 ps
     - 41.46
     - 1.53%, 1.25%
     - 34,436
     - (the base's)
     - 0.3%
     - 12 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-fast`` (speed grade)
     - 80
     - +30.9 ps
     - +6.8 ps
     - 49.66
     - 1.85%, 0.89%
     - 37,086
     - 46.11%
     - 6.9%
     - 12 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-fast-eco`` (revision 3 of the grade)
     - 81
     - +30.9 ps
     - +6.8 ps
     - 49.66
     - 1.85%, 0.89%
     - 37,086
     - (the grade's)
     - 6.9%
     - 12 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-compact`` (compact derivative)
     - 82
     - +77.5 ps
     - +7.8 ps
     - 41.23
     - 1.50%, 1.19%
     - 34,046
     - 54.65%
     - 1.2%
     - 12 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-compact-fast`` (speed grade of the compact)
     - 83
     - +23.0 ps
     - +6.7 ps
     - 49.50
     - 0.70%, 0.92%
     - 37,391
     - 54.71%
     - 7.8%
     - 12 runs pass, 29 of 30 mutants, 100% of lines
   * - ``primdist-compact-lp`` (power recovery)
     - 84
     - +26.5 ps
     - +10.1 ps
     - 39.47
     - 1.42%, 1.24%
     - 36,065
     - 54.78%
     - 0.2%
     - 12 runs pass, 29 of 30 mutants, 100% of lines


The full table below gives the figures of the layouts before the repair,
which releases 1.1 to 1.5 and run 49 signed off.

The run-retirement column gives the revision of release 1.1, the grade
column the speed grade ``primdist-fast`` as laid out with spare cells in
release 1.3, and the next column its revision 3 (``primdist-fast-eco``);
both are held to the grade's targets at 888.89 ps. The compact derivative
``primdist-compact`` of release 1.4 is held to the base's targets at
1066.67 ps with its own die goal, and its figures come from run 31 (sign-off
on the layout that run 32 rebuilt). Its speed grade ``primdist-compact-fast``
of release 1.5 is held to the grade's targets with the compact's die goal,
and its figures come from run 39 (sign-off on the layout that run 42
rebuilt). Its power recovery ``primdist-compact-lp`` of release 1.6 is
held to the compact's targets with the locked power goal and floors, and
its figures come from run 49. The figures of the
release 1.0 revision are in ``runs/`` (run 12), and those of the grade's
layout of release 1.2 in runs 20 to 22.

.. list-table:: Targets and measured results
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Base revision
     - Run-retirement revision
     - Speed grade (release 1.3)
     - Revision 3 of the grade
     - Compact derivative
     - Speed grade of the compact derivative
     - Power recovery of the compact derivative
     - Source
   * - clock
     - 937.5 MHz (1066.67 ps), 1.125 GHz (888.89 ps) for the grade; setup
       at SS, hold at SS and FF, both modes
     - setup +80.9 ps (func, SS), hold +6.9 ps (FF)
     - setup +80.2 ps (func, SS), hold +6.9 ps (FF)
     - setup +35.5 ps (func, SS), hold +8.9 ps (FF)
     - setup +35.5 ps (func, SS), hold +8.9 ps (FF); the readies +35.5 ps, as on the grade
     - setup +38.5 ps (func, SS), hold +7.2 ps (FF); the readies +161.5
       ps (SS) and +41.7 ps (FF), the flow within 0.1 ps of sign-off on
       them
     - setup +15.9 ps (func, SS, on the readies; +23.6 ps inside), hold
       +7.4 ps (FF); the readies +15.9 ps (SS) and +29.7 ps (FF) with a
       24.4 ps synchronizer lead
     - setup +23.6 ps (func, SS), hold +11.1 ps (FF); floors +10 ps and
       +6 ps
     - sign-off, runs 11, 15, 25, 26 and 31; rebuilt in runs 27 and 32
   * - power at the sustained workload
     - (no limit)
     - 41.43 mW
     - 41.48 mW
     - 49.31 mW (3.6 mW per macro)
     - 49.31 mW
     - 41.10 mW
     - 49.36 mW (3.6 mW per macro)
     - 39.40 mW, cells 7.99 mW (at most 39.66 mW)
     - sign-off, runs 11, 15, 25 and 26
   * - static IR drop
     - 2% per rail, 3 mW per macro (3.6 mW for the grade)
     - 1.60% VDD, 1.11% VSS (estimate, typical-only macro view)
     - 1.60% VDD, 1.11% VSS (estimate)
     - 1.83% VDD, 1.29% VSS (estimate), on the base's grid
     - 1.83% VDD (estimate), as on the grade
     - 1.66% VDD, 1.36% VSS (estimate), on its own bump map
     - 0.70% VDD, 0.84% VSS (estimate), on the compact's bump map with
       rail-end feeders and wider M9 straps
     - 1.35% VDD, 1.36% VSS (estimate), on the compact's bump map
       and grid
     - sign-off, runs 11, 15, 25 and 26
   * - SLVT share
     - at most 35% of cells
     - 0.8% of the final netlist
     - 0.8% (282 of 33,991 cells)
     - 3.7% (of 34,571 cells)
     - 3.7% (of 34,571 cells)
     - 1.4% of the final layout
     - 7.0% (2,595 of 37,202 cells)
     - 0.3% (91 of 35,715 cells)
     - ``flow/vt_share.py``, runs 11, 15, 25 and 26
   * - starting utilization
     - 46% (at most 46.5% for the grade in the base's outline), 55% within
       0.5 points for the derivative, at most 55.5% for its grade
     - 45.74% after the scan swap
     - (the base's)
     - 46.16% after the scan swap, spares included
     - (the grade's)
     - 54.70% after the scan swap, spares and taps included (target 55%
       within 0.5 points)
     - 54.77% after the scan swap, spares and taps included (at most 55.5%)
     - 54.96% after the scan swap, spares and taps
       included (at most 55.0%)
     - floorplan target check, runs 11 and 25
   * - die area
     - at most 19,896 um2, and at most 14,900 um2 for the derivative
     - 19,895 um2
     - 19,895 um2
     - 19,895 um2, the base's outline and pins
     - 19,895 um2, the grade's outline and pins (sign-off ``frozen``)
     - 14,728 um2, a rectangle of 149.040 um by 98.820 um (goal at most
       14,900 um2)
     - 14,728 um2, the compact's rectangle, pins and bump map (same-tile
       check)
     - 14,728 um2, the compact's rectangle, pins and bump map
       (same-tile check)
     - sign-off goal, runs 11, 15, 25 and 26; same-tile check, run 25
   * - instances
     - about 26,000 synthesized, about 34,000 placed (corrected from the
       first estimate of 50,000 after trial synthesis); at most 52,000
     - 26,126 at synthesis, 33,789 placed
     - 26,160 at synthesis, 33,991 placed
     - 26,035 at synthesis, 34,571 placed, 352 of them spares (1.02%, 0.73% of the cell area)
     - 26,093 at synthesis, 34,571 placed (no instance added, removed, moved or resized)
     - 26,136 at synthesis, 34,197 placed, 352 of them spares
     - 26,035 at synthesis, 37,202 placed, 352 of them spares
     - 26,180 at synthesis, 35,715 placed, 352 of them spares
     - runs 11, 15, 25 and 26
   * - spare cells
     - about 1% of the grade's placed instances, in islands of about ten
       cells, spread over the core and denser where the logic is
     - none
     - none
     - 352 in 32 islands of 11 (1.02% of the placed cells, 0.73% of their
       area), every one tied, unread, in place and its flop in a chain
     - 350 free, 2 used (``spare_07_inv_0``, ``spare_07_nand2_0``)
     - 352 in 32 islands of 11 (1.03% of the placed cells, 0.74% of their
       area), by the grade's rule
     - 352 in 32 islands of 11, by the grade's rule
     - 352 in 32 islands of 11, by the grade's rule
     - spare check ``make fast-spares``, runs 25 and 26
   * - ECO size
     - about 130 cells and 10 flops for run retirement, about 10 to 15 cells
       and 1 flop for the driver controls; at most 675 base instances (2%)
       moved or resized
     - -
     - run retirement 104 gates and 10 flops, driver controls 12 gates
       (10 ``CONTROL``, 2 ``ID``) and 1 flop; 75 repair cells (4 on the
       ``CONTROL`` wire); 0 base cells moved or resized
     - none, built afresh with 32 spare islands and 8 revision tie pairs
     - 2 spare gates (an inverter and a NAND2 of island 7) and 1 tie swap; 7 nets, 37.7 um of wire on M1 to M4; masks changed: M2, M3, M4, V1, V2, V3 (no base layer, nothing from V4 up)
     - none, built afresh with the grade's spare islands and revision tie
       pairs
     - none, built afresh with the grade's spare islands and revision tie
       pairs
     - none, built afresh; its own RTL patch adds 36 clock gates
     - ECO stage report, ``make eco-check``, the mask list and sign-off ``frozen``, runs 15 and 26
   * - broadcast rate, 1 ordered primitive in 10
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - testbench run ``workload``, runs 11, 15, 25 and 26
   * - token rotation
     - at most 9 cycles
     - 9 (also with half the engines stalled on half their cycles)
     - 9 (the same)
     - 9 (the same)
     - 9 (the same)
     - 9 (the same)
     - 9 (the same)
     - 9 (the same)
     - testbench runs ``workload`` and ``stalls``, runs 11, 15, 25 and 26
   * - acceptance to visibility at an idle port
     - at most 8 cycles
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - testbench run ``workload``, runs 11, 15, 25 and 26
   * - cycles per retired primitive, single-owner ordered stream (one
       engine owns every ordered primitive, every box inside its tiles, all
       engines enabled)
     - cut by at least a third in the revision (at most 6.0)
     - 9.0 (random owners: 9.0)
     - 4.5 (random owners: 7.8)
     - 4.5 (random owners: 7.8)
     - 9.0 after every core reset; after a write of 0, 4.4 over the
       testbench's window (the ordinals retired in 2,000 cycles from 800
       cycles into the stream, the span between the first and last
       retirement divided by their count and cut to one decimal), against
       the stream's 4.5 of two retirements per 9-cycle rotation (random
       owners: 7.9)
     - 4.5 (random owners: 7.8)
     - 4.5 (random owners: 7.8)
     - 4.5 (random owners: 7.8)
     - testbench runs ``single_owner`` and ``reset_single_owner``, runs 11, 15, 25 and 26
   * - fallback to the base's ordering (``CONTROL.RUN_RETIRE_OFF`` = 1)
     - the base's behaviour at every port from one rotation after the write,
       except reads of ``ID`` and ``CONTROL``
     - -
     - every base run with the bit written after each reset matches the
       base's rules at every port, with no pair (``single_owner`` 9.0);
       release edges as specified around a write
     - the same runs pass on the grade
     - the base's rules at every port from every core reset until a write of 0, without any write (``ID`` and ``CONTROL`` reads aside), and again after each core reset
     - the grade's runs pass on the derivative's RTL and netlists
       (sources equal to the grade's)
     - the grade's runs pass on its RTL and netlists (sources equal to the
       grade's)
     - the compact's runs pass on its patched RTL and netlists
     - testbench runs with ``+run_retire_off``, ``control_midstream`` and ``reset_single_owner``, runs 15, 25 and 26
   * - DRC, LVS, routing
     - no class of error beyond a stock block's
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - 0 violations, LVS pass, 0 router violations
     - sign-off, runs 11, 15, 25 and 26
   * - DRC windows checked
     - every window of 10 um outside the notch (176), every window of the
       derivative (150)
     - 165
     - 166
     - 164 (36 draws, 0 violations)
     - the 5 windows that hold a changed wire, and 105 in all
     - 136 of 150 (30 draws, 0 violations)
     - 133 of 150 (26 draws, 0 violations)
     - 137 of 150 (27 draws, 0 violations)
     - drc draws, runs 18, 24, 29, 34, 41 and 50
   * - function
     - every testbench run, mutants, coverage
     - 10 runs pass; 29 of 30 mutants caught (20 of 20 control); 100% of
       lines and branches
     - 12 runs (23 tests) pass; 29 of 30 (20 of 20); 100%
     - 12 runs (23 tests) pass; 29 of 30 (20 of 20); 100%
     - 12 runs pass; 29 of 30 (20 of 20); 100%; the two faults (reset value 0, revision 2) caught
     - 12 runs pass on the RTL and the netlists; 29 of 30 (20 of 20);
       100%
     - 12 runs pass on the RTL and the netlists; 29 of 30 (20 of 20); 100%
     - 12 runs pass on the RTL and the netlists; 29 of 30 (20 of 20);
       100%; the storage-reset fault caught
     - sign-off, runs 11, 15, 25 and 26

Closed
------

- The register slave's two faults of releases 1.0 to 1.5 (design review,
  cases M1 and M2): a core reset moves the AXI readies only at ``axi_clk``
  edges, and ``ORDERED_IDLE`` counts an ordered primitive in the input
  buffer. The locked testbench, which failed on the earlier sources as its
  locked pending list gave, passes on every level (run 52), and every level
  signed off on its layout of the repaired sources (runs 54 to 61, and
  runs 73 to 84 with the bit synchronizer). CI also runs the power
  recovery's testbench on its patched sources (runs 53 and 63).

- The first repair's synchronizer had no wrapper (design review, case M3):
  the two ``axi_clk`` flops are now ``sync_bit`` ``u_regs.u_sync``, plain
  flops on no scan chain. ``make check-sync`` and ``check-sync-final``
  fail on every level's netlists before the wrapper and pass on all of
  them after it, each with a self-test that must fail (run 72), and every
  level signed off again on its new layout (runs 73 to 84). Every level passed its own checks on its new layout but the two parts of the compact levels' port comparisons listed in Open items.

- The scan outputs before layout: ``make check-scan-tie`` holds the RTL of
  all seven levels to 0 on every ``scan_out`` bit at each ``core_clk``
  edge, in 302 functional cycles with work items and AXI responses at the
  ports and in 100 shift cycles at 10 ns with ``scan_in`` toggling, and
  fails on each level's copy with the outputs tied to 1 (run 87); CI runs
  it at the end of the compact lane (run 88). The laid-out netlists drive
  ``scan_out`` from the chains, so the tie shows only in the RTL and the
  synthesized netlist (integration notes, section Scan).

- The one mutant that survives sign-off's draw on every level,
  ``release_pipe_valid`` stuck at 1 in the clock-gate enable of
  ``release_middle_load`` (``rtl/slice.sv``), changes no output in the
  functional mode after the first core reset. ``make
  proof-release-middle`` proves by k-induction, on the RTL of all seven
  levels and for all eight engines, that the middle release register holds
  zero whenever its gate is shut, which is the value that the held-open
  gate loads then; its self-test finds a counterexample when
  ``release_valid`` is left out of the enable (run 68, design review F5).
  The proof assumes ``scan_en`` low: after a scan load the register may hold
  any value, and a capture can then tell the mutant apart.

- Release 1.4's hand-off was built at a later commit than its clean
  ``make signoff``. Release 1.5's ``make signoff`` and ``make handoff`` both
  exited 0 in one clean clone at commit a5c377c, with nothing changed
  after (run 42).

- Both revisions pass sign-off at the specification's targets, both modes
  and every corner, and rebuild from a clean clone with the same verdict
  (runs 11 to 13 for release 1.0, runs 15 to 17 for release 1.1).
- The run-retirement ECO: the gate patch is proved equal to the patched RTL
  by sign-off (against its synthesis) and by the project's own equivalence
  run; new flops sit on the base's clock leaves and in its scan chains
  (spread 1); the clock tree, macros, pins and grid are unchanged (sign-off
  ``frozen``). Record: The run-retirement ECO on the routed base.
- The findings of the review of the first full pass (F1 to F8 of the
  Design review): the drop difference between the flow's estimate and
  sign-off comes from the activity (record Closure findings on the
  signed-off base layout); the clock tree is specified as built (a
  bounded-skew tree); the prefetch window stays 4, since the revision's
  single-owner case needs the fourth entry, which no base trace can show.
- Review findings R1 to R10, S1, E1 to E3 and D1 to D3 each have a test
  or run that passes; D4 is met by the integration notes.
- Driver controls (release 1.1): the revision reads its own ``ID`` and obeys
  ``RUN_RETIRE_OFF`` at the edges that the interface gives. The message
  model checks ordering and deadlock with the bit changing at any step, and
  gives a counterexample for reload-only gating (finding D3). The ECO added
  12 gates and 1 flop for the controls, on the register block's clock leaf
  and in its chain, with the CONTROL wire at +750 ps setup slack (record The
  driver-control ECO of release 1.1).
- Scan-mode views: the hand-off has Liberty models of the shift mode at SS
  and FF for both revisions, built and checked by ``make handoff``.
- The 1.125 GHz grade (release 1.2): the revision's function at 888.89 ps in
  the base's tile passes sign-off at every corner in both modes, with the
  locked testbench unchanged and every run passing. The trial of the
  revision's RTL at the new clock failed only on the AXI readies; the intake
  and the counter unit were restructured, and the readies closed through the
  reset synchronizer's clock and a false clocked fall that an RTL assertion
  backs (record Closure of the 1.125 GHz grade). Review findings G1 to G4
  each have a test or run that passes. The grade's own checks pass: targets
  and the same tile as the base (outline, core, every pin's edge and order),
  scan shift through all 16 chains, the four-state check, equivalence of the
  final netlist with the grade's RTL, the SLVT share and the assertion fault
  (``make signoff-scripts-fast``).

- Spare cells and revision 3 (release 1.3): the grade with spare cells
  passes sign-off at 888.89 ps in both modes at every corner with its
  locked testbench, and its own checks pass, the spare check and its
  self-test among them. Revision 3 passes sign-off with ``frozen`` (base
  layers, clock tree, pins, pin order, outline, M5 to M9 and V4 to V8
  unchanged) and the proof of its netlist against its synthesis, its
  testbench written from the specification passes and catches both faults
  of the changed logic, and its own equivalence run, scan shift, four-state
  and SLVT checks pass. The mask list names M2, M3, M4, V1, V2 and V3 and
  fails on a moved cell (record Spare cells in the grade and revision 3 in
  metal). Review findings H1 to H4 each have a test or run that passes, or
  a hand-off statement (H4).

- The compact derivative (release 1.4): the grade's revision 2 at
  1066.67 ps in a rectangle of 149.040 um by 98.820 um (14,728 um2, goal at
  most 14,900 um2) from 54.70% starting utilization passes sign-off in both
  modes at every corner with the locked testbench and its goals, and its own
  checks pass (``make signoff-scripts-compact``: targets of the rectangle,
  scan shift, four-state, equivalence, SLVT share, spares, clock report
  and the port comparison). It routed on the first attempt, with 87 gcell
  edges over capacity at the route stage's global route against the base's
  208 and no router violation. Review findings J1 to J4 each have a run
  that passes (record The compact derivative in a rectangular tile).
- The flow's port timing of the derivative agrees with sign-off's: its
  stages ease each port delay by what the flow's timer reads worse than
  sign-off (the reference register's early against late arrival, less the
  clock reconvergence credit), and on sign-off's parasitics the readies
  agree within 0.1 ps and every named port within 1.2 ps (record Port
  timing of the compact derivative). The setting is the derivative's own,
  so the released levels rebuild unchanged.
- Revision 3's ``cells_removed`` of 1 in ``frozen`` is the low tie of
  ``ID`` bit 8, which the revision left with no connection; it stays in the
  DEF, the netlist and the GDS, which ``make fast-eco-same-instances``
  compares. The hand-off's mask list is now made in a folder of its own,
  and ``make handoff -j 2`` passes from an empty hand-off folder (record
  Revision 3's removed cell and the parallel hand-off).

Open items
----------

- Release 1.6 is not declared: the fresh-clone ``make signoff`` of seven
  levels, ``make handoff`` and ``signoff run --release`` on each level have
  not been run at a commit that holds the register-slave repair and its
  bit synchronizer. ``make handoff`` built the views of the layouts before
  the wrapper in the working build (run 66); no views of the layouts of
  runs 73 to 84 were built, and the integration notes keep release 1.5's
  checksums.
- Two parts of the compact levels' port comparisons fail on the layouts
  of the wrapped sources. ``make compact-lp-ports-signoff`` has no sign-off
  figure for ``pa_valid``'s hold at FF (run 84): sign-off lists only the
  worst path of each endpoint, and no endpoint's worst hold path starts at
  that port on this layout. The compact grade's comparison passes, but its
  self-test fails (run 83): with the move reversed it fails on the readies
  at FF hold and on other ports, but not on ``s_axi_arready`` at SS setup,
  which the self-test requires, since this layout moves that output's SS
  delay by 0.6 ps, within the 3 ps tolerance.
- The grade's worst drop on VDD is 1.85% (run 80), 0.15 points under the
  limit, at a flop at the rail end beside table bank 1, where the macro
  clock buffer stood before.
- The layouts of runs 73 to 84 were drawn by DRC only in each sign-off's
  own 40 windows. DRC of the repaired layouts of runs 54 to 61: 11 or 12 draws of the drc
  check on each found no violation and covered 149 (base and revision), 148
  (grade) and 146 (revision 3) of the 176 windows outside the notch, and
  124 (compact), 122 (its grade) and 124 (power recovery) of the 150 of the
  compact die. The windows never drawn lie inside FIFO macros or hold up to
  321 logic cells each; they are listed with their cells in the record DRC
  coverage of both layouts, section Release 1.6 (run 70). The drc draws and
  window counts in the next items were made on the layouts before the
  repair, which releases 1.0 to 1.5 hold.
- DRC of ``primdist-compact-lp`` on run 49's layout: 27 draws found no
  violation and covered 137 of its 150 windows. Windows 0,1, 0,2 and 0,5 hold no cell; 5,5, 6,6,
  11,3, 11,5, 13,0, 13,1, 13,2, 13,4, 13,5 and 13,6 hold 1 to 75 logic
  cells each and were never drawn (record DRC coverage of both layouts,
  section Release 1.6).
- The interval comparison's self-test plays the compact's speed grade as
  the new level, so it needs that level's layout and sign-off parasitics:
  ``make signoff-compact-lp`` alone from an empty build folder stops there
  (run 51), while ``make signoff`` builds and signs off that level first.
- ``primdist-compact-lp`` maps no gate with a repeated input to a smaller
  gate, as finding L1 asked: none of the patterns in its netlist of run 49
  (5,588 gates, 4,183 of them ``AO32x1`` with A2 tied to A3) has a smaller
  gate without the repeated input in the kit, and the tile leaves no room
  for the larger ones. The layout of run 84 holds 5,378 such
  gates, whose patterns were counted but not read one by one. The stages keep the flow's faster reading of such gates
  for hold.
- The hold margins of the master and the register block are 8.5 ps, 0.02 ps
  below the floor plus the scan inputs' difference before rounding; those
  paths read +12.1 ps at sign-off in run 31.
- On its own extraction the flow reads ``primdist-compact-lp``'s setup at
  +11.0 ps after the timing ECO, where sign-off reads +26.5 ps (run 84);
  the ECO judges setup on sign-off's parasitics.
- The power recovery stage gained only about 0.01 mW (run 46), since the
  logic it can size draws about 1.3 mW and most of it lies on paths near its
  setup margin.
- The stage power estimate matches a sign-off run's workload activity to a
  later netlist by pin name, so cells that the later layout adds or renames
  get the timer's propagated activity. On run 45's clock tree it read the
  cells at 8.20 mW, and sign-off read 8.16 mW on that layout once routed.
- The interval power comparison runs the netlists with its own models of
  the kit's flops, latches and clock gates, written from their Liberty
  functions, because the kit's flop models released the reset
  synchronizers a cycle early in that simulator; its figures are the flow's
  power tool's, and estimates for the macros.
- The flow's drop estimate and sign-off's differ by 2.0 to 2.6 mV on the
  rails next to the worst cells after the activity is matched; the cause is
  not known (record Closure findings on the signed-off base layout).
- Slack, power and drop touching the register files are estimates: the
  macro has a typical-only view, derated by 10% at every corner.
- DRC: 37 draws of the drc check on the base and 36 on the revision found
  no violation and covered 165 and 166 of the 176 windows of 10 um outside
  the notch. Windows 5,0, 6,0, 6,3, 7,6, 12,8 and 12,9 (column and row),
  and 3,0 on the base, were never drawn; they hold 0 to 59 logic cells among
  about 2,000 to 3,400 fill cells. Windows 12,2, 12,3, 15,2 and 15,3 lie
  inside two FIFO macros, which are black boxes in the GDS, and were never
  drawn either. None holds a cell of the ECO (record DRC coverage of both
  layouts).
- DRC of the grade with spare cells: 36 draws of the drc check found no
  violation and covered 164 of the 176 windows. Windows 5,0, 6,0, 6,3,
  11,6, 12,7, 12,8, 12,9 and 13,7 were never drawn; they hold 0 to 72 logic
  cells among about 2,800 to 3,400 fill and tap cells, and no spare island.
  Windows 12,2, 12,3, 15,2 and 15,3 lie inside two FIFO macros, as on the
  base. On revision 3, 4 draws covered all five windows that hold a changed
  wire, and 105 in all (record DRC coverage of both layouts, section
  Release 1.3).
- DRC of the compact derivative's speed grade: 26 draws found no violation
  and covered 133 of its 150 windows. Windows 0,1 to 0,6 lie inside the
  west FIFO macros and hold no cell, 11,3, 11,5 and 13,0 to 13,6 but 13,3
  lie mostly inside the east ones, and 6,6 and 7,6 hold 3 and 5 logic
  cells. Windows 4,4 and 4,6 hold 201 and 179 logic cells that no draw
  reached; the draws were stopped to leave the machine to the release runs
  (record DRC coverage of both layouts, section Release 1.5).
- DRC of the compact derivative: 30 draws found no violation and covered
  136 of its 150 windows. Windows 0,1, 0,2, 0,4, 0,5 and 13,0 to 13,6 but
  13,3 lie mostly inside the FIFO macros at the west and east edges.
  Windows 4,6, 5,0, 5,1 and 7,6 hold 4 to 174 logic cells that no draw
  reached (record DRC coverage of both
  layouts, section Release 1.4).
- The grade's flow reports still read the AXI readies about 31 ps worse
  than sign-off on the same layout (+3.9 ps against +35.5 ps on run 25's
  layout), since the grade's scripts are kept as released; the
  derivative's flow no longer does (see Closed). Reading the constraints after extraction moved them by 0.7 ps
  only. Both pick registers of equal arrival as the reference; the flow's
  timer counts an output's budget from that register's early arrival for
  setup and its late one for hold, and sign-off the other way round, which
  is the register's 32.6 ps spread between early and late at SS. Fixed
  delays in place of the reference register would need one value per
  corner in timing runs that carry SS and FF together, so the grade's flow
  keeps the reference register and over-repairs the ports by that spread
  (record Spare cells in the grade and revision 3 in metal).
- The base and the run-retirement revision of release 1.1 have no spare
  cells, so any logic change of either needs every mask again. Only the
  grade of release 1.3 and its revision 3, and the two compact levels,
  carry spare islands for a metal-only change, and revision 3's masks fit
  only the grade's layout.
- Sign-off's ``frozen`` check on revision 3 still gives ``cells_removed``
  1, for the open low tie of ``ID`` bit 8. Giving that tie the high tie's
  former net would read 0, but would change a line of revision 3's
  signed-off DEF, so it was left for a later revision.
- The layout tool's timer times the inputs of a gate that carry one
  signal as switching together, and sign-off's timer times them one by
  one. On the compact derivative's speed grade the flow therefore read
  port paths up to 12.7 ps worse than sign-off at FF hold (pa_valid into
  an ``AO32x1`` of the intake), and the stages repair against the more
  cautious reading. The port comparison takes sign-off's model when it
  reads sign-off's parasitics, and then agrees within 0.9 ps on every port
  path at SS setup and FF hold (record Speed grade of the compact
  derivative, run 40). Sign-off's hold figures rest on the one-by-one
  model.
- On the flow's own extraction, the derivative's input paths read up to
  about 5 ps more optimistic than sign-off's at FF hold, a difference of
  the two extractions that the route stage's 5 ps hold margin covers; the
  port comparison judges the aligned delays on sign-off's parasitics.
- Revision 3's testbench runs the workload, stall, reset, register, mix and
  tag-wrap tests with the bit at its reset value 1, so they exercise the
  base's ordering there; pairs under random stalls and resets are tested on
  the grade, whose RTL is the same apart from the reset value and ``ID``.
- The project's own equivalence run takes the unused spare cells out of its
  copy of the grade's and revision 3's netlists, because the equivalence
  checker gave no answer with the spare flops in; the spare check holds
  those cells to their islands, ties and chains.
- The mutants and coverage of the grade, of revision 3 and of the power
  recovery run in every whole sign-off run, not in CI, to keep CI near 20
  minutes; CI runs each one's testbench, on its own patched sources, and
  its placement, early sign-off and target checks.
- ``scan_en`` has no arc in any timing model, because each mode holds it
  constant, so no hand-off view times its switch between shift and capture.
- The pipeline model does not hold ``RUN_RETIRE_OFF``: with one write its
  run did not end within the models' 300 s limit (Ordering protocol models).
- The revision's testbench packs its 23 tests into 12 runs, because the
  sign-off command takes at most 12; in the bit-set run only the first test
  starts from a random state.
- ASAP7 has no LVS deck: LVS traces the GDS's metal and vias to the cells'
  pins.
- The design is about half of the first estimate of 50,000 instances at
  every accepted ``ORQ_DEPTH``; nothing was padded (record Trial
  synthesis).
