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
