Runs
====

Each row is one run of the flow that decided something. Figures are read
from the run's own reports. Setup is at SS with scan flops, clock gates, 5%
OCV and 32 ps uncertainty, with parasitics estimated from placement. Hold is
at SS before any hold repair up to run 5, and at SS and FF after repair from
run 6 on. Overflow is the global router's count of gcell
edges over the reduced capacity at a layer adjustment of 0.25. A dash means
that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ORQ_DEPTH
     - Stage reached
     - Cells
     - Setup WNS / TNS (ps), func
     - Setup WNS (ps), shift
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2), utilization
     - Record
   * - 1
     - ee25aeb
     - 4
     - synthesis
     - 21,444
     - +8.7 / 0 (estimate)
     - -
     - -
     - -
     - -
     - -
     - trial synthesis
   * - 2
     - ee25aeb
     - 8
     - synthesis
     - 25,898
     - -7.9 / -18.3 (estimate)
     - -
     - -
     - -
     - -
     - -
     - trial synthesis
   * - 3
     - ee25aeb
     - 4
     - global placement
     - 24,058
     - +60.0 / 0
     - +492.5
     - -5.4
     - 725
     - -
     - 15,022, 46.97%
     - trial placement
   * - 4
     - ee25aeb
     - 8
     - global placement
     - 28,773
     - -5.7 / -15.5
     - +423.4
     - -5.3
     - 840
     - -
     - 16,830, 47.00%
     - trial placement
   * - 5
     - 3daaa8b
     - 8
     - global placement
     - 28,892
     - +62.0 / 0
     - +420.6
     - -5.4
     - 1,310
     - -
     - 16,867, 46.88%
     - trial placement
   * - 6
     - 523f4a8
     - 8
     - clock tree
     - 32,834
     - +35.6 / 0
     - +427.4
     - +29.9 SS, +6.6 FF
     - -
     - -
     - 16,867, 49.30%
     - first routed layout
   * - 7
     - 523f4a8
     - 8
     - routed, GDS, whole sign-off run (FAIL: structure, ir, record)
     - 33,789
     - +80.9 / 0 (sign-off, extracted)
     - +444.2
     - +29.6 SS, +6.9 FF
     - 208 (global), 0 router violations
     - 0
     - 19,254, 43.5% (sign-off)
     - first routed layout
   * - 8
     - 09a7bff
     - 8
     - whole sign-off run, SIGNOFF PASS
     - 33,789
     - +80.9 / 0 (sign-off, extracted)
     - +444.2
     - +29.6 SS, +6.9 FF
     - 208 (global), 0 router violations
     - 0
     - 19,254, 43.5% (sign-off)
     - whole sign-off run after the bump map change
   * - 9
     - 6bb69d2
     - 8
     - ECO layout of the revision; its equivalence run failed (7,003 points)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - -
     - -
     - The run-retirement ECO on the routed base
   * - 10
     - 9b8abdf
     - 8
     - ECO layout; sign-off groups only (FAIL: parasitics, power, ir, rtl)
     - 33,960
     - not kept
     - not kept
     - not kept
     - 0 router violations
     - -
     - -
     - The run-retirement ECO on the routed base
   * - 11
     - b2f046a
     - 8
     - base rebuilt in a fresh clone; whole sign-off run with --record, SIGNOFF PASS
     - 33,789
     - +80.9 / 0 (sign-off, extracted)
     - +443.7 (flow, extracted)
     - +29.6 SS, +6.9 FF
     - 0 router violations
     - 0
     - 19,254, 43.5% (sign-off)
     - Sign-off of both revisions
   * - 12
     - b2f046a
     - 8
     - revision's ECO layout rebuilt in the same clone; whole sign-off run with --record, SIGNOFF PASS
     - 33,960
     - +82.4 / 0 (sign-off, extracted)
     - +444.4 (flow, extracted)
     - +29.4 SS, +7.0 FF
     - 0 router violations
     - 0
     - 19,254, 43.6%
     - The run-retirement ECO on the routed base; Sign-off of both revisions
   * - 13
     - 2ab2879
     - 8
     - make signoff in a fresh clone: both revisions rebuilt, SIGNOFF PASS for each, own checks pass
     - 33,789 / 33,960
     - +80.9 / 0 and +82.4 / 0 (sign-off, extracted)
     - +443.7 and +444.4 (flow, extracted)
     - +29.6 SS, +6.9 FF and +29.4 SS, +7.0 FF
     - 0 router violations
     - 0
     - 19,254, 43.5% and 43.6%
     - Release 1.0: clean rebuild, release runs and hand-off views
   * - 14
     - 2ab2879 (layouts of run 13)
     - 8
     - signoff run --release on each revision, and make handoff
     - 33,789 / 33,960
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - 0
     - as run 13
     - Release 1.0: clean rebuild, release runs and hand-off views
   * - 15
     - f0d76fe
     - 8
     - release 1.1 ECO layout of the revision (driver controls); whole sign-off run with --record, SIGNOFF PASS
     - 33,991
     - +80.2 / 0 (sign-off, extracted)
     - +444.7 (flow, extracted)
     - +29.5 SS, +6.9 FF
     - 0 router violations
     - 0
     - 19,254, 43.6%
     - The driver-control ECO of release 1.1
   * - 16
     - d78c64b
     - 8
     - make signoff in a fresh clone with the lock beside it: both revisions rebuilt, SIGNOFF PASS for each, own checks pass
     - 33,789 / 33,991
     - +80.9 / 0 and +80.2 / 0 (sign-off, extracted)
     - as runs 11 and 15
     - +29.6 SS, +6.9 FF and +29.5 SS, +6.9 FF
     - 0 router violations
     - 0
     - 19,254, 43.5% and 43.6%
     - Release 1.1: clean rebuild, release runs and hand-off views
   * - 17
     - d78c64b (layouts of run 16)
     - 8
     - signoff run --release on each revision, and make handoff
     - 33,789 / 33,991
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - 0
     - as run 16
     - Release 1.1: clean rebuild, release runs and hand-off views
   * - 18
     - 2ab2879 base, f0d76fe revision (layouts of runs 13 and 15)
     - 8
     - drc draws with --seed on both layouts
     - 33,789 / 33,991
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts
   * - 19
     - f86408e (grade, revision's RTL unchanged at 888.89 ps)
     - 8
     - placement, then clock tree and routing
     - 26,228 / 35,473
     - -12.7 / -28.8 placed, -35.3 / -103.0 routed
     - +444.5
     - +31.6 SS, +7.2 FF (routed)
     - 139 (global)
     - -
     - 16,867, 47.82% placed
     - Closure of the 1.125 GHz grade
   * - 20
     - 1d9dcef (grade)
     - 8
     - routed, timing ECO, GDS, whole sign-off run (FAIL: record only, no row yet)
     - 26,137 / 34,414
     - +35.3 / 0 (sign-off, extracted)
     - +471.4
     - +27.7 SS, +7.8 FF
     - 102 (global), 0 router violations
     - 0
     - 19,254, 43.8% (sign-off)
     - Closure of the 1.125 GHz grade
   * - 21
     - 1d9dcef (layout of run 20)
     - 8
     - whole sign-off run with --record, SIGNOFF PASS
     - 26,137 / 34,414
     - as run 20
     - as run 20
     - as run 20
     - as run 20
     - 0
     - as run 20
     - Closure of the 1.125 GHz grade
   * - 22
     - 6391429
     - 8
     - make signoff in a fresh clone with the lock beside it: three levels rebuilt, SIGNOFF PASS for each, own checks
     - 33,789 / 33,991 / 34,414
     - +80.9 / 0, +80.2 / 0 and +35.3 / 0 (sign-off, extracted)
     - as runs 11, 15 and 20
     - +6.9 FF, +6.9 FF and +7.8 FF
     - 0 router violations
     - 0
     - 19,254, 43.5%, 43.6% and 43.8%
     - Release 1.2: clean rebuild of three levels, release runs and hand-off views
   * - 23
     - 6391429 (layouts of run 22)
     - 8
     - signoff run --release on each level, and make handoff
     - 33,789 / 33,991 / 34,414
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - 0
     - as run 22
     - Release 1.2: clean rebuild of three levels, release runs and hand-off views
   * - 24
     - 1d9dcef (grade layout of runs 20 to 22)
     - 8
     - drc draws with --seed on the grade's layout
     - 34,414
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts
   * - 25
     - 1c6153f (grade with spares)
     - 8
     - routed, timing ECO, GDS, whole sign-off run, then with --record: SIGNOFF PASS
     - 26,035 / 34,571
     - +35.5 / 0 (sign-off, extracted)
     - +470.1 (flow)
     - +27.6 SS, +8.9 FF
     - 65 (global), 0 router violations
     - 0
     - 19,254, 43.9% (sign-off)
     - Spare cells in the grade and revision 3 in metal
   * - 26
     - 1c6153f (revision 3 on run 25's layout)
     - 8
     - metal change, GDS, whole sign-off run with --record: SIGNOFF PASS, frozen 15 of 15
     - 26,093 / 34,571
     - +35.5 / 0 (sign-off, extracted)
     - +470.1 (flow)
     - +27.6 SS, +8.9 FF
     - 0 router violations
     - 0
     - 19,254, 43.9% (sign-off)
     - Spare cells in the grade and revision 3 in metal
   * - 27
     - 1c6153f
     - 8
     - make signoff in a fresh clone with the lock beside it: four levels rebuilt, SIGNOFF PASS for each; own checks of the grade and revision 3 again at ce916de
     - 33,789 / 33,991 / 34,571 / 34,571
     - +80.9, +80.2, +35.5 and +35.5 (sign-off, extracted)
     - as runs 11, 15, 25 and 26
     - +6.9, +6.9, +8.9 and +8.9 FF
     - 0 router violations
     - 0
     - 19,254
     - Release 1.3: clean rebuild of four levels, release runs and hand-off views
   * - 28
     - ce916de (layouts of run 27)
     - 8
     - signoff run --release on each level, and make handoff
     - as run 27
     - as run 27
     - as run 27
     - as run 27
     - as run 27
     - 0
     - as run 27
     - Release 1.3: clean rebuild of four levels, release runs and hand-off views
   * - 29
     - 1c6153f (layouts of runs 25 and 26)
     - 8
     - drc draws with --seed on the grade's and revision 3's layouts
     - 34,571
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts
   * - 30
     - 47ed1b1 (compact derivative)
     - 8
     - routed, GDS, whole sign-off run: all checks pass but record (no row yet)
     - 26,136 / 34,260
     - +70.0 / 0 (sign-off, extracted)
     - +476.6 (flow)
     - +29.5 SS, +6.2 FF
     - 84 (global), 0 router violations
     - 0
     - 14,197, 54.70% at the floorplan
     - The compact derivative in a rectangular tile
   * - 31
     - dd2f1ad (ports timed as sign-off times them)
     - 8
     - clock tree to GDS again, whole sign-off run with --record: SIGNOFF PASS
     - 26,136 / 34,197
     - +38.5 / 0 (sign-off, extracted)
     - +476.7 (flow)
     - +29.4 SS, +7.2 FF
     - 87 (global), 0 router violations
     - 0
     - 14,197, 54.70% at the floorplan
     - The compact derivative in a rectangular tile; Port timing of the compact derivative
   * - 32
     - abf8e85
     - 8
     - make signoff in a fresh clone with the lock beside it: five levels rebuilt, SIGNOFF PASS for each, every level's own checks, exit 0
     - 33,789 / 33,991 / 34,571 / 34,571 / 34,197
     - +80.9, +80.2, +35.5, +35.5 and +38.5 (sign-off, extracted)
     - as runs 11, 15, 25, 26 and 31
     - +6.9, +6.9, +8.9, +8.9 and +7.2 FF
     - 0 router violations
     - 0
     - 19,254 (L levels), 14,197 (derivative)
     - Release 1.4: clean rebuild of five levels, release runs and hand-off views
   * - 33
     - abf8e85 (layouts of run 32)
     - 8
     - signoff run --release on each level, and make handoff
     - as run 32
     - as run 32
     - as run 32
     - as run 32
     - as run 32
     - 0
     - as run 32
     - Release 1.4: clean rebuild of five levels, release runs and hand-off views
   * - 34
     - abf8e85 (layout of runs 31 and 32)
     - 8
     - drc draws with --seed on the derivative's layout
     - 34,197
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts, section Release 1.4
   * - 35
     - 4839fa4
     - 8
     - sign-off of primdist-compact-fast's first layout
     - 36,425
     - +19.9 / 0 (sign-off)
     - +470.5 (sign-off)
     - +6.5 FF (sign-off)
     - 55
     - 0 router violations, drop 2.04% on VSS (fails)
     - 14,197, 54.77% at the floorplan
     - Speed grade of the compact derivative
   * - 36
     - working tree before c2ee4b4
     - 8
     - route stage's final layout, sign-off's ir alone
     - -
     - -
     - -
     - -
     - 69
     - drop 1.91% VDD, 1.05% VSS
     - as run 35
     - Speed grade of the compact derivative
   * - 37
     - working tree before c2ee4b4
     - 8
     - timing ECO
     - 37,315
     - +15.8 / 0 (flow)
     - +472.2 (flow)
     - +7.6 FF (flow)
     - 59
     - 305 router violations (M8)
     - as run 35
     - Speed grade of the compact derivative
   * - 38
     - working tree before c2ee4b4
     - 8
     - timing ECO
     - 37,202
     - +15.6 / 0 (flow)
     - +472.2 (flow)
     - +7.7 FF (flow)
     - 59
     - 1 router violation (M9)
     - as run 35
     - Speed grade of the compact derivative
   * - 39
     - c2ee4b4
     - 8
     - signoff --record, own checks
     - 37,202
     - +15.9 / 0 (sign-off)
     - +472.7 (sign-off)
     - +7.4 FF (sign-off)
     - 59
     - 0 router violations, drc pass, drop 0.70% / 0.84%
     - 14,197, 54.77% at the floorplan
     - Speed grade of the compact derivative
   * - 40
     - 928ced9 (layout of run 39)
     - 8
     - port comparison with sign-off
     - as run 39
     - as run 39
     - -
     - -
     - -
     - -
     - as run 39
     - Speed grade of the compact derivative
   * - 41
     - a5c377c (layout of run 39)
     - 8
     - drc draws with --seed on primdist-compact-fast's layout
     - 37,202
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts, section Release 1.5
   * - 42
     - a5c377c
     - 8
     - make signoff of six levels and make handoff, clean clone
     - as runs 11, 15, 25, 26, 31 and 39
     - as those runs
     - as those runs
     - as those runs
     - as those runs
     - 0 router violations
     - as those runs
     - Release 1.5: clean rebuild of six levels, release runs and hand-off views
   * - 43
     - a5c377c (layouts of run 42)
     - 8
     - signoff run --release on each level
     - as run 42
     - as run 42
     - as run 42
     - as run 42
     - as run 42
     - 0
     - as run 42
     - Release 1.5: clean rebuild of six levels, release runs and hand-off views
   * - 44
     - 38885f3 (measurement of run 31)
     - 8
     - power split of the compact's sign-off run
     - 34,197
     - -
     - -
     - -
     - -
     - -
     - -
     - Power recovery of the compact derivative
   * - 45
     - 126775d
     - 8
     - final layout, sign-off --only power
     - 34,009
     - +82.2 / 0 (flow)
     - +475.4 (flow)
     - +6.9 FF (flow)
     - -
     - 0 router violations
     - 14,197, 54.99% at the floorplan
     - Power recovery of the compact derivative
   * - 46
     - 853baf0's patch, 406c852's settings without its tree
     - 8
     - timing ECO, sign-off --only power
     - 35,483
     - +12.1 / 0 (flow)
     - -
     - +11.5 FF (flow)
     - -
     - 0 router violations
     - 14,197, 54.96% at the floorplan
     - Power recovery of the compact derivative
   * - 47
     - as run 46
     - 8
     - clock tree, three trees on run 46's placement
     - 33,418 to 33,498
     - +45.0 to +67.5 (flow)
     - -
     - +10.4 FF (flow)
     - -
     - -
     - as run 46
     - Power recovery of the compact derivative
   * - 48
     - 5cce7ec
     - 8
     - whole sign-off
     - 35,715
     - +23.6 / 0 (sign-off)
     - +468.4 (sign-off)
     - +11.1 FF (sign-off)
     - 114
     - 0 router violations, drc pass, drop 1.35% / 1.36%; crossings and record failed
     - 14,197, 54.96% at the floorplan
     - Power recovery of the compact derivative
   * - 49
     - 04da3cf (layout of run 48)
     - 8
     - signoff --record, own checks
     - 35,715
     - +23.6 / 0 (sign-off)
     - +468.4 (sign-off)
     - +11.1 FF (sign-off)
     - 114
     - 0 router violations, drc pass, drop 1.35% / 1.36%
     - 14,197, 54.96% at the floorplan
     - Power recovery of the compact derivative
   * - 50
     - ac75fd4 (layout of run 49)
     - 8
     - drc draws with --seed on primdist-compact-lp's layout
     - 35,715
     - -
     - -
     - -
     - -
     - 0 in every draw
     - -
     - DRC coverage of both layouts, section Release 1.6
   * - 51
     - ac75fd4
     - 8
     - fresh clone of 5f046f8, then ac75fd4: layout rebuilt, make signoff-compact-lp
     - 35,715
     - +23.6 / 0 (sign-off)
     - +468.4 (sign-off)
     - +11.1 FF (sign-off)
     - 114
     - DEF and netlist equal to run 49's; SIGNOFF PASS with the record; own checks pass but the interval self-test (no compact grade layout in the clone)
     - 14,197, 54.96% at the floorplan
     - Power recovery of the compact derivative
   * - 52
     - 68db8d4
     - 8
     - signoff --only lock,design,bench on every level's repaired sources
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Register-slave repair
   * - 53
     - dd77ee9
     - 8
     - make check-function-compact-lp in a fresh clone with a planted storage-reset fault
     - -
     - -
     - -
     - -
     - -
     - bench failed, 5 of 16 items, as it must
     - -
     - Register-slave repair
   * - 54
     - 74bff6c
     - 8
     - primdist: layout and signoff --record, own checks
     - 34,174
     - +57.8 / 0 (sign-off)
     - +475.5 (sign-off)
     - +5.6 FF (sign-off)
     - 150
     - 0 router violations, drc pass, drop 1.69% / 1.26%
     - 16,867, 45.80% at the floorplan
     - Register-slave repair
   * - 55
     - 74bff6c
     - 8
     - primdist-eco: gate patch and ECO layout on run 54's base, signoff --record, own checks
     - 34,387
     - +45.3 / 0 (sign-off)
     - +475.5 (sign-off)
     - +5.6 FF (sign-off)
     - -
     - 0 router violations, drc pass, drop 1.69% / 1.21%
     - as run 54
     - Register-slave repair
   * - 56
     - 74bff6c
     - 8
     - primdist-fast: layout and signoff --record, own checks
     - 36,699
     - +47.5 / 0 (sign-off)
     - +463.5 (sign-off)
     - +6.3 FF (sign-off)
     - 111
     - 0 router violations, drc pass, drop 1.90% / 1.19%
     - 16,867, 46.11% at the floorplan
     - Register-slave repair
   * - 57
     - 74bff6c
     - 8
     - primdist-fast-eco: metal change on run 56's grade, signoff --record, own checks
     - 36,699
     - +47.5 / 0 (sign-off)
     - +463.5 (sign-off)
     - +6.3 FF (sign-off)
     - -
     - 0 router violations, drc pass, drop 1.90% / 1.19%
     - as run 56
     - Register-slave repair
   * - 58
     - 74bff6c
     - 8
     - primdist-compact: layout and signoff --record, own checks
     - 34,062
     - +62.7 / 0 (sign-off)
     - +476.1 (sign-off)
     - +6.2 FF (sign-off)
     - 110
     - 0 router violations, drc pass, drop 1.46% / 1.19%
     - 14,197, 54.65% at the floorplan
     - Register-slave repair
   * - 59
     - 74bff6c
     - 8
     - primdist-compact-fast: layout and signoff --record, own checks
     - 38,282
     - +7.6 / 0 (sign-off)
     - +469.2 (sign-off)
     - +5.5 FF (sign-off)
     - 61
     - 0 router violations, drc pass, drop 0.70% / 0.86%
     - 14,197, 54.72% at the floorplan
     - Register-slave repair
   * - 60
     - 74bff6c
     - 8
     - primdist-compact-lp: layout and signoff --record
     - 36,214
     - +70.0 / 0 (sign-off)
     - +470.4 (sign-off)
     - +9.3 FF (sign-off)
     - 79
     - goals failed: power 39.806 mW over 39.66; every other check passed
     - 14,197, 54.78% at the floorplan
     - Register-slave repair
   * - 61
     - c8e80bf
     - 8
     - primdist-compact-lp: tree at a 50 ps skew limit, layout and signoff --record, own checks
     - 35,826
     - +24.1 / 0 (sign-off)
     - +468.0 (sign-off)
     - +10.8 FF (sign-off)
     - 70
     - 0 router violations, drc pass, drop 1.66% / 1.31%, 39.34 mW
     - 14,197, 54.78% at the floorplan
     - Register-slave repair
   * - 62
     - 74bff6c, then c8e80bf
     - 8
     - fresh clone: all seven layouts rebuilt by make
     - -
     - -
     - -
     - -
     - -
     - DEF and netlist of every level equal to runs 54 to 59 and 61
     - -
     - Register-slave repair
   * - 63
     - 8bd6494
     - 8
     - .ci/run in a fresh clone
     - -
     - -
     - -
     - -
     - -
     - 25 of 25 steps in 1,793 s on a shared machine
     - -
     - Register-slave repair
   * - 64
     - a99d370
     - 8
     - primdist-compact-lp: port traces of the RTL against the patched RTL, and the self-test
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs equal at all 93 ports over 288,160 cycles; the self-test's copy differs in 6
     - -
     - Register-slave repair
   * - 65
     - a99d370
     - 8
     - primdist-compact-lp: interval power against the compact, and the self-test
     - -
     - -
     - -
     - -
     - -
     - idle -1.936 mW, all_ordered -1.881 mW; the self-test fails on the grade's rise
     - -
     - Register-slave repair
   * - 66
     - 64840bd
     - 8
     - make handoff of the seven repaired layouts in the working build
     - -
     - -
     - -
     - -
     - -
     - exit 0 after 1,350 s; every view's read-back check and each spare and mask self-test passed
     - -
     - Register-slave repair
   * - 67
     - 8a93110
     - 8
     - .ci/run in a fresh clone, with the compact levels in a lane of their own
     - -
     - -
     - -
     - -
     - -
     - 25 of 25 steps in 1,262 s
     - -
     - Register-slave repair
   * - 68
     - 40cffc6
     - 8
     - proof of the surviving mutant: the middle release register holds zero while its gate is shut
     - -
     - -
     - -
     - -
     - -
     - proved on the RTL of all seven levels, all eight engines; the self-test's copy fails at step 9
     - -
     - Proof of the surviving mutant
   * - 69
     - 6f32e79
     - 8
     - fresh clone: primdist-compact and primdist-compact-fast rebuilt after the port-buffer step's text change
     - -
     - -
     - -
     - -
     - -
     - DEF and netlist of both equal to runs 58 and 59
     - -
     - Register-slave repair
   * - 70
     - a99d370 to a93d887
     - 8
     - drc draws on the seven repaired layouts (seeds 1 to 10 or 11)
     - -
     - -
     - -
     - -
     - -
     - 73 draws, 0 violations; 149, 149, 148, 146, 124, 122 and 124 windows covered
     - -
     - DRC coverage of both layouts
   * - 71
     - a93d887
     - 8
     - .ci/run in a fresh clone, with the mutant proof in the compact lane
     - -
     - -
     - -
     - -
     - -
     - 27 of 27 steps in 1,319 s
     - -
     - Register-slave repair
   * - 72
     - bfae96e to b65d840
     - 8
     - sync rule check on the final netlists of runs 54 to 61 and on the new netlists
     - -
     - -
     - -
     - -
     - -
     - FAIL on all eight old netlists (u_regs.core_rst_axi_first a scan flop outside every rule); PASS on every new one, self-tests fail as they must
     - -
     - Bit synchronizer wrapper
   * - 73
     - b65d840
     - 8
     - primdist: layout and signoff --record, own checks
     - 34,278
     - +82.8 / 0 (sign-off)
     - +410.7 (sign-off)
     - +4.3 FF (sign-off)
     - 97
     - 0 router violations, drc pass, drop 1.53% / 1.24%
     - 16,867, 45.80% at the floorplan
     - Bit synchronizer wrapper
   * - 74
     - b65d840
     - 8
     - primdist-eco: gate patch, ECO layout and signoff --record, own checks
     - 34,436
     - +18.7 / 0 (sign-off)
     - +410.9 (sign-off)
     - +4.6 FF (sign-off)
     - -
     - 0 router violations, drc pass, drop 1.53% / 1.25%
     - as run 73
     - Bit synchronizer wrapper
   * - 75
     - b65d840
     - 8
     - primdist-fast: layout and signoff --record
     - 36,910
     - +25.5 / 0 (sign-off)
     - -
     - +8.0 FF (sign-off)
     - 155
     - SIGNOFF FAIL: port_buffers (core_rst_n), drop 2.05% / 1.46%
     - 16,867, 46.11% at the floorplan
     - Bit synchronizer wrapper
   * - 76
     - f747a8a
     - 8
     - primdist-fast: port buffer, macro clock buffers up to BUFx8; signoff --only ir,electrical
     - -
     - -
     - -
     - -
     - -
     - electrical pass, drop 2.048% on VDD
     - as run 75
     - Bit synchronizer wrapper
   * - 77
     - f747a8a + change
     - 8
     - primdist-fast: macro clock buffer at the VDD strap; flow estimate only
     - -
     - -
     - -
     - -
     - -
     - flow's drop 1.63% / 2.70%, not signed off
     - as run 75
     - Bit synchronizer wrapper
   * - 78
     - 7c990e3
     - 8
     - primdist-fast: macro clock buffer between the straps; signoff --only ir,electrical
     - -
     - -
     - -
     - -
     - 152
     - electrical pass, drop 1.852% / 0.890%
     - as run 75
     - Bit synchronizer wrapper
   * - 79
     - 7c990e3
     - 8
     - primdist-fast: signoff --record
     - 37,086
     - +30.9 / 0 (sign-off)
     - -
     - +6.8 FF (sign-off)
     - 152
     - SIGNOFF FAIL: drc and lvs on a GDS of run 77's layout
     - as run 75
     - Bit synchronizer wrapper
   * - 80
     - 6ad6249
     - 8
     - primdist-fast: GDS streamed again, signoff --record, own checks
     - 37,086
     - +30.9 / 0 (sign-off)
     - +469.7 (sign-off)
     - +6.8 FF (sign-off)
     - 152
     - 0 router violations, drc pass, drop 1.85% / 0.89%
     - as run 75
     - Bit synchronizer wrapper
   * - 81
     - 6ad6249
     - 8
     - primdist-fast-eco: metal change and signoff --record, own checks
     - 37,086
     - +30.9 / 0 (sign-off)
     - +469.7 (sign-off)
     - +6.8 FF (sign-off)
     - -
     - 0 router violations, drc pass, frozen pass (1 cell removed), drop 1.85% / 0.89%
     - as run 75
     - Bit synchronizer wrapper
   * - 82
     - b65d840
     - 8
     - primdist-compact: layout and signoff --record, own checks
     - 34,046
     - +77.5 / 0 (sign-off)
     - +442.5 (sign-off)
     - +7.8 FF (sign-off)
     - 90
     - 0 router violations, drc pass, drop 1.50% / 1.19%
     - 14,197, 54.65% at the floorplan
     - Bit synchronizer wrapper
   * - 83
     - b65d840
     - 8
     - primdist-compact-fast: layout and signoff --record, own checks
     - 37,391
     - +23.0 / 0 (sign-off)
     - +475.0 (sign-off)
     - +6.7 FF (sign-off)
     - 67
     - 0 router violations, drc pass, drop 0.70% / 0.92%; port check self-test misses s_axi_arready at SS
     - 14,197, 54.71% at the floorplan
     - Bit synchronizer wrapper
   * - 84
     - b65d840
     - 8
     - primdist-compact-lp: layout and signoff --record, own checks
     - 36,065
     - +26.5 / 0 (sign-off)
     - +474.1 (sign-off)
     - +10.1 FF (sign-off)
     - 49
     - 0 router violations, drc pass, drop 1.42% / 1.24%, 39.47 mW; port check has no FF hold figure for pa_valid
     - 14,197, 54.78% at the floorplan
     - Bit synchronizer wrapper
   * - 85
     - b65d840, 7c990e3
     - 8
     - fresh clones rebuild the seven layouts
     - -
     - -
     - -
     - -
     - -
     - DEF and netlist equal to runs 73, 74, 80 to 84
     - -
     - Bit synchronizer wrapper
   * - 86
     - 6ad6249
     - 8
     - .ci/run in a fresh clone
     - -
     - -
     - -
     - -
     - -
     - 32 of 32 steps, lanes 1,792 s on a machine shared with a sign-off
     - -
     - Bit synchronizer wrapper
   * - 87
     - bf9828b
     - 8
     - scan output check of every level's RTL
     - -
     - -
     - -
     - -
     - -
     - 7 of 7 levels read 0 on every scan_out bit in 302 functional and 100 shift samples; 7 of 7 copies tied to 1 fail
     - -
     - Scan output check
   * - 88
     - e98bb52
     - 8
     - .ci/run in a fresh clone
     - -
     - -
     - -
     - -
     - -
     - 33 of 33 steps, lanes 1,548 s
     - -
     - Scan output check
