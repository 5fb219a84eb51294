DRC coverage of both layouts
============================

The drc check of the sign-off command runs the flow's KLayout deck on a
draw of 40 of the die's 200 windows of 10 um, and ``--seed N`` draws others.
To reach every window of the layouts that are handed off, further draws
were run on each layout with ``signoff run CONFIG --only drc --seed N --out
build/signoff/drc-LAYOUT-sN -j 4``, two or three side by side. Each run
leaves the clip of each window it checked, and ``runs/drc_windows.py``
names the window of each clip and counts the windows covered. Its output is
committed beside this record (``drc_coverage_base.txt``,
``drc_coverage_eco.txt``), with the window each draw first covered drawn as
a map.

The script places a clip at the median centre of its layer boxes that stay
within 16 um. A clip that holds no shape of its own, clear of the 1.5 um
reach around its window, is credited to no window. Such clips are windows
in the notch (shapes of the row below only reach into them) and, once, a
window beside the macro of slice 4. So a window counts as checked only
where its own shapes were in a clip. The first version of the script took
the overlap of the layer boxes instead, and placed a few clips one window
off, two of one run in the same window; its tallies were discarded.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 176 outside the notch
     - Violations
     - Never checked
   * - base (``build/pnr/6_final.gds``, run 13's rebuild, unchanged since)
     - 37: the draw of run 13 and seeds 2 to 37
     - 165
     - 0 in every draw
     - 3,0 5,0 6,0 6,3 7,6 12,2 12,3 12,8 12,9 15,2 15,3
   * - run-retirement revision of release 1.1 (the ECO layout of run 15)
     - 36: the draw of run 15 and seeds 1 to 36 but 22, whose result was
       lost before it was read
     - 166
     - 0 in every draw
     - 5,0 6,0 6,3 7,6 12,2 12,3 12,8 12,9 15,2 15,3

Every draw passed (``PASS drc 3 of 3 items``: the GDS equals the database,
and the deck found no violation outside the rules that stock blocks break).
The markers in those stock rules ranged from about 31,000 to 36,000 a draw.

Windows are named by column and row (x and y divided by 10 um). New windows
came quickly at first and then one or none a draw: on the base 28 new with
the second draw, 5 with the seventh, and 0 to 2 from the twelfth on. The draws came back most often to the windows with
the most logic, such as those over the counter unit.

.. list-table:: Windows that no draw reached
   :header-rows: 1

   * - Window
     - Logic cells
     - Fill and tap cells
     - Layouts
   * - 12,2, 12,3, 15,2, 15,3
     - 0
     - 0
     - both: inside the FIFO macros of slices 4 and 5, black boxes with only
       their pins in the GDS
   * - 3,0
     - 47
     - 1,951
     - base (reached on the revision)
   * - 5,0, 6,0
     - 14, 18
     - 3,133, 3,114
     - both
   * - 6,3, 7,6
     - 59, 6
     - 3,267, 2,696
     - both
   * - 12,8, 12,9
     - 5, 0
     - 3,417, 2,958
     - both

Every window that holds a cell of the ECO (22 windows) was checked on the
revision's layout. The ten windows that it leaves unchecked hold no cell of
the ECO, though wires of its nets may cross them. Those windows stay unchecked on both layouts
and are listed in the README. Draws were stopped after seed 37 on the base and
seed 36 on the revision, when the release runs needed the machine; the last
ten draws on the base added three windows.

The 1.125 GHz grade
-------------------

The grade's final layout (``build/fast/pnr/7_eco.gds``, whose DEF and
netlist the fresh rebuild of run 22 reproduced) was drawn in the same way,
with ``signoff run signoff/primdist-fast.toml --only drc --seed N --out
build/signoff/drc-fast-sN -j 3``, two at a time and then one (run 24). Its tally is
``drc_coverage_fast.txt``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 176 outside the notch
     - Violations
     - Never checked
   * - speed grade (``build/fast/pnr/7_eco.gds``, runs 21 and 22)
     - 35: the draw of run 21 and seeds 1 to 30 and 41 to 44
     - 164
     - 0 in every draw
     - 2,9 5,0 6,0 6,3 12,2 12,3 12,7 12,8 12,9 13,7 15,2 15,3

Every draw passed, with 29,586 to 33,618 markers in the stock rules. Of the
windows that no draw reached, 12,2, 12,3, 15,2 and 15,3 lie inside two FIFO
macros, which are black boxes in the GDS, as on the base. The others hold
little logic among the fill and tap cells (cells counted by their origin in
the final DEF):

.. list-table::
   :header-rows: 1

   * - Window
     - Logic cells
     - Fill and tap cells
   * - 6,0, 12,7, 6,3, 5,0, 13,7
     - 11, 10, 9, 6, 5
     - 3,127, 3,394, 3,396, 3,150, 2,839
   * - 2,9, 12,8, 12,9
     - 2, 2, 0
     - 2,934, 3,418, 2,954

Release 1.3: the grade with spare cells and revision 3
------------------------------------------------------

The grade was laid out again with spare cells (run 25), so the draws were
repeated on its new GDS, with the same method. Revision 3 changes wires in
five windows only (8,0, 8,1, 9,0, 9,1 and 10,1, named from the changed
nets' wire points in its DEF), so its draws were run until each of those
five had been checked. The clean rebuild of run 27 gave both layouts again,
equal in DEF and netlist, so the draws hold for it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 176 outside the notch
     - Violations
     - Never checked
   * - grade with spare cells (``build/fast/pnr/7_eco.gds``, run 25)
     - 36: the draw of run 25, seeds 1 to 21, the odd seeds 23 to 39 and
       seeds 41 to 46
     - 164
     - 0 in every draw
     - 5,0 6,0 6,3 11,6 12,2 12,3 12,7 12,8 12,9 13,7 15,2 15,3
   * - revision 3 (``build/fast-eco/pnr/8_metal.gds``, run 26)
     - 4: the draw of run 26 and seeds 3, 4 and 14
     - 105, all five windows with a changed wire among them
     - 0 in every draw
     - the rest (``drc_coverage_fast_eco.txt``)

Every draw passed, with 29,000 to 33,000 markers in the stock rules. On the
grade, 12,2, 12,3, 15,2 and 15,3 lie inside two FIFO macros, black boxes in
the GDS. The other windows that no draw reached hold little logic among the
fill and tap cells (counted by their origin in the final DEF), and no spare
island:

.. list-table::
   :header-rows: 1

   * - Window
     - Logic cells
     - Fill and tap cells
   * - 11,6, 6,3, 5,0, 6,0
     - 72, 28, 10, 10
     - 2,961, 3,271, 3,145, 3,134
   * - 12,7, 13,7, 12,8, 12,9
     - 6, 4, 2, 0
     - 3,394, 2,843, 3,419, 2,962

Release 1.4: the compact derivative
-----------------------------------

The derivative's die has 150 windows of 10 um (15 columns of 10 rows), of
which each draw checks 36. The draws were run on its layout of run 31, two
or one at a time with ``--seed``, and read with ``runs/drc_windows.py
--die 149.04 98.82 --notch 149.04 98.82`` (a notch at the far corner, so no
window is left out). The clean rebuild of run 32 gave the same DEF and
netlist, so the draws hold for the released layout. The tally is in
``drc_coverage_compact.txt``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 150
     - Violations
     - Never checked
   * - compact derivative (``build/compact/pnr/6_final.gds``, run 31)
     - 30: the draw of run 31, seeds 1 to 13, the odd seeds 15 to 29 and
       seeds 31 to 38
     - 136
     - 0 in every draw
     - 0,1 0,2 0,4 0,5 4,6 5,0 5,1 7,6 13,0 13,1 13,2 13,4 13,5 13,6

Every draw passed, with 28,550 to 32,894 markers in the stock rules. The
windows 0,1, 0,2, 0,4 and 0,5 lie inside the FIFO macros of slices 2 and 3
at the west edge, and 13,0 to 13,6 mostly inside those of slices 4 and 5 at
the east edge, with 0 to 53 logic cells in the strips beside them. The
rest hold logic that no draw reached: 4,6 (174 logic cells, at the west
end of the table banks), 5,0 and 5,1 (25 and 17, at the west end of the
register block's region) and 7,6 (4, over the channel between the table
banks). New windows came
at one or none a draw after the tenth, and the draws were stopped there for
the release runs.

Release 1.5: the compact derivative's speed grade
-------------------------------------------------

``primdist-compact-fast`` has the compact's die and its 150 windows. The
draws were run on its layout of run 39 with ``--seed``, one at a time on
two threads beside the release runs, and read with ``runs/drc_windows.py
--die 149.04 98.82 --notch 149.04 98.82``. The clean rebuild of the
release gave the same DEF and netlist, so the draws hold for the released
layout. The tally is in ``drc_coverage_compact_fast.txt``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 150
     - Violations
     - Never checked
   * - compact derivative's speed grade (``build/compact-fast/pnr/7_eco.gds``, run 39)
     - 26: the draw of run 39 and seeds 1 to 25 (run 41)
     - 133
     - 0 in every draw
     - 0,1 0,2 0,4 0,5 0,6 4,4 4,6 6,6 7,6 11,3 11,5 13,0 13,1 13,2 13,4
       13,5 13,6

Every draw passed, with 28,390 to 32,273 markers in the stock rules.
Windows 0,1 to 0,6 hold no cell, since they lie inside the FIFO macros of
slices 2 and 3 at the west edge. Windows 13,0 to 13,6 and 11,3 and 11,5
lie mostly inside the FIFO macros of slices 4, 5 and 6, with 2 to 79
logic cells in the strips beside them. Windows 6,6 and 7,6 lie beside the
table banks with 3 and 5 logic cells. Windows 4,4 and 4,6 hold 201 and 179
logic cells that no draw reached. The draws were stopped to leave the
machine to the release runs, so these windows stay unchecked.

Release 1.6: the power recovery of the compact derivative
---------------------------------------------------------

``primdist-compact-lp`` has the compact's die and its 150 windows. The
draws were run on its layout of run 49 with ``--seed``, two at a time on
two threads each, and read with ``runs/drc_windows.py --die 149.04 98.82
--notch 149.04 98.82`` (run 50). A clean rebuild of the layout, in the
working build and in a fresh clone (run 51), gave the same DEF and netlist,
so the draws hold for it. The tally is in ``drc_coverage_compact_lp.txt``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered, of 150
     - Violations
     - Never checked
   * - power recovery of the compact derivative (``build/compact-lp/pnr/8_eco.gds``, run 49)
     - 27: the draw of run 49 and seeds 1 to 26 (run 50)
     - 137
     - 0 in every draw
     - 0,1 0,2 0,5 5,5 6,6 11,3 11,5 13,0 13,1 13,2 13,4 13,5 13,6

Windows 0,1, 0,2 and 0,5 hold no cell. The other ten hold 1 to 75 logic
cells each (5,5 holds 67 among 2,957 fill and tap cells, 11,5 holds 75),
and were never drawn.

Release 1.6: the repaired layouts (run 70)
------------------------------------------

All seven levels were laid out again from the repaired sources and signed
off in runs 54 to 61, each with the drc check's own draw. Run 70 added
draws on those layouts in the working build, with ``signoff run CONFIG
--only drc --seed N --out build/signoff/drc-LEVEL-sN -j 4``, three to five
at a time: seeds 1 to 10 on every level and seed 11 on the base, the
revision and the grade (73 draws, 668 s each on average). The DEF and
netlist of every layout are those of the sign-off runs (run 62 rebuilt
them byte for byte, and run 69 the compact's and its grade's after a
change of text). The tallies, from ``runs/drc_windows.py`` (with ``--die
149.04 98.82 --notch 149.04 98.82`` for the compact levels), are in
``drc_coverage_repaired_LEVEL.txt``, and the cells of the windows that no
draw reached are counted from each final DEF with
``runs/drc_window_cells.py``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered
     - Violations
     - Markers in the stock rules
   * - ``primdist`` (run 54)
     - 12: run 54 and seeds 1 to 11
     - 149 of 176
     - 0 in every draw
     - 30,642 to 34,506
   * - ``primdist-eco`` (run 55)
     - 12: run 55 and seeds 1 to 11
     - 149 of 176
     - 0 in every draw
     - 30,789 to 34,625
   * - ``primdist-fast`` (run 56)
     - 12: run 56 and seeds 1 to 11
     - 148 of 176
     - 0 in every draw
     - 29,668 to 33,066
   * - ``primdist-fast-eco`` (run 57)
     - 11: run 57 and seeds 1 to 10
     - 146 of 176
     - 0 in every draw
     - 30,471 to 33,066
   * - ``primdist-compact`` (run 58)
     - 11: run 58 and seeds 1 to 10
     - 124 of 150
     - 0 in every draw
     - 28,524 to 32,553
   * - ``primdist-compact-fast`` (run 59)
     - 11: run 59 and seeds 1 to 10
     - 122 of 150
     - 0 in every draw
     - 29,388 to 33,091
   * - ``primdist-compact-lp`` (run 61)
     - 11: run 61 and seeds 1 to 10
     - 124 of 150
     - 0 in every draw
     - 27,825 to 32,287

Every draw passed (``PASS drc 3 of 3 items``). A seed draws the same
windows on layouts of one die, so the base and the revision have the same
149 windows.

Windows that no draw reached, with their logic cells and their fill, tap
and decap cells:

- Base and revision: 12,2, 12,3, 15,2 and 15,3 lie inside two FIFO
  macros and hold no cell. 0,9 (97 logic cells), 4,9 (105), 5,1 (101), 5,2
  (72), 11,6 (71), 10,8 (60) and 2,0 (58) hold the most logic; 1,9, 2,9,
  3,9, 5,0, 6,0, 6,1, 6,3, 6,6, 7,6, 8,6, 10,6, 12,7, 12,8, 12,9, 13,7 and
  13,9 hold 0 to 37 logic cells among 1,674 to 3,421 fill and tap cells (12,7
  holds 8 on the base and 16 on the revision).
- Grade and revision 3: the same four macro windows, and 0,9 (139 logic
  cells), 4,9 (126), 5,2 (117), 10,8 (80), 3,9 (67), 11,6 (64), 2,0 (60),
  5,1 (57) and 10,9 (35), with 0 to 37 in 1,9, 2,9, 5,0, 6,0, 6,1, 6,3,
  6,6, 7,6, 8,6, 10,6, 12,7, 12,8, 12,9, 13,7 and 13,9. Revision 3 also
  missed 7,1 (138 logic cells) and 15,4 (32).
- Compact derivative, its grade and its power recovery: 0,1, 0,2, 0,4 and
  0,5 (and 0,6 on the grade and the power recovery) lie inside the west
  FIFO macros and hold no cell, and 13,0 to 13,6 but 13,3, 11,3, 11,5 and
  11,8 lie mostly inside the east ones, with 0 to 87 logic cells in the
  strips beside them. The rest hold logic that no draw reached: on the
  compact 4,4 (225), 6,1 (217), 6,0 (184), 4,6 (161), 5,2 (158), 2,9 (79),
  3,9 (73), 5,1 (58), 5,5 (48) and 2 to 23 in 5,0, 6,6, 7,6 and 8,6; on
  its grade 4,4 (295), 6,0 (215), 4,6 (193), 6,1 (176), 5,2 (174), 3,9
  (112), 2,9 (80), 5,5 (40) and 1 to 16 in 5,0, 5,1, 5,6, 6,6, 7,6 and 8,6;
  on the power recovery 6,1 (321), 4,4 (232), 6,0 (192), 4,6 (151), 5,2
  (120), 3,9 (97), 5,7 (97), 2,9 (68), 5,5 (46), 5,1 (38) and 3 to 7 in 6,6
  and 8,6.

On the compact's grade, ``drc_windows.py`` credited two clips of seed 7
to window 1,6 (``window8.gds`` and ``window35.gds``, the second with 31
shapes of its own) and reported FAIL for that draw. The window is counted
once, and the other clip's true window is not credited, so the grade's
count is the lower one. The draws were stopped at this count to leave
time for CI; new windows came at one to three a draw at the end.
