Closure findings on the signed-off base layout
==============================================

These findings were measured on the routed base layout of commit 09a7bff,
the layout that run 8 signed off (final DEF with SHA-256 7e2d2511...). The
layout was read only. Sign-off figures are from run 8 unless a row names
another run. The other runs were partial sign-off runs on the same layout
(``signoff run CONFIG --only ir,power`` and ``--only drc --seed N``, each
with ``-j 4`` and an output folder of its own, and a scratch copy of the
configuration where a factor was changed), and sessions of the
place-and-route tool and of OpenROAD on the final database, DEF and run 8's
parasitics.

Static drop: the flow's estimate against sign-off
-------------------------------------------------

The final stage's own estimate read 2.14% on VDD and 1.61% on VSS, where
sign-off read 1.60% and 1.11%. The difference comes from the activity. The
flow's analysis computes cell power with the timer's default activity,
which gives 52.0 mW in all (22 mW in the standard cells). Sign-off uses the
activity of the ``workload`` test, 41.4 mW in all (10.0 mW in the standard
cells). With that activity the flow reads 1.87% and 1.49%.

Each factor was changed alone, from the flow's settings in the flow's
analysis and from run 8's settings in sign-off. A dash marks a factor that
the tool does not let you change. Drops are at TT, in percent of 0.7 V,
with the worst drop in mV.

.. list-table::
   :header-rows: 1

   * - Case
     - Flow, VDD
     - Flow, VSS
     - Sign-off, VDD
     - Sign-off, VSS
   * - as built: seven feed points on each strap under a pad
     - 2.14 (15.0)
     - 1.61 (11.3)
     - 1.60 (11.2)
     - 1.11 (7.77)
   * - one feed point on each strap at the pad centre
     - 2.33 (16.3)
     - 1.64 (11.5)
     - 1.68 (11.8)
     - 1.13 (7.94)
   * - one 12 um square source for each pad
     - 2.14 (15.0)
     - 1.61 (11.3)
     - \-
     - \-
   * - M8 and M9 at 0.401 ohm per square (sign-off's), not 0.336 and 0.356
     - 2.19 (15.3)
     - 1.61 (11.3)
     - \-
     - \-
   * - macros at 3.148 mW in the flow, 3.0 mW in sign-off
     - 2.14 (15.0)
     - 1.61 (11.3)
     - 1.60 (11.2)
     - 1.11 (7.77)
   * - workload activity of sign-off's power run
     - 1.87 (13.1)
     - 1.49 (10.4)
     - \-
     - \-
   * - all four inputs as sign-off has them
     - 1.89 (13.2)
     - 1.49 (10.4)
     - 1.60 (11.2)
     - 1.11 (7.77)
   * - the same, one feed point on each strap at the pad centre
     - 1.97 (13.8)
     - 1.76 (12.3)
     - 1.68 (11.8)
     - 1.13 (7.94)

The flow's M8 and M9 values are the extraction rules' resistance per
micron, which the analysis turns into 0.336 and 0.356 ohm per square at the
layers' 0.04 um width. Sign-off takes the kit's 0.401. Sign-off counts each
macro as its view's 0.148 mW of leakage and switching plus the specified
3 mW, and the flow replaces the view by 3 mW. Neither changes the worst
point by more than 0.3 mV. In sign-off the one-point case fed VDD at 51 and
VSS at 48 points, and the 3.0 mW case drew 39.9 mW; both passed ``ir``.

With every input matched, the flow still reads 2.0 mV more on VDD and
2.6 mV more on VSS, at the same cells. Reading the layout from the DEF in
place of the database, drawing the supply ports as straps, or halving the
M9 resistance changed this by at most 0.2 mV. The difference is local. Along
the M1 and M2 rail at y = 47.25 um the two tools agree within 0.03 mV at
the stack 12 um from the worst cell and differ by 1.97 mV at the cell, and
the median difference over all 304,799 supply pins is 0.01 mV. So the rest
lies in how the two solvers model the thin rails near a feed, not in the
flow's settings, and it makes the flow's estimate the more pessimistic one.

The bump map of the integration notes has 12 um square pads on M9. Both
tools feed each pad through seven points along every strap of its net under
it, each a square of the strap's 1.6 um width, which covers 11.2 um of the
pad's 12 um. A single 12 um source at each pad read exactly the same drop
in the flow's analysis, and one point on each strap read up to 1.9 mV more.
The seven-point model therefore stands nearest the specified pad, and it is
the model of both tools. At the sustained workload both tools read below 2%
on both rails with the present grid and bump map, so neither was changed.
The flow's 2.14% is an upper bound at the default activity.

The integration notes (section Power) now state the bump map as a
requirement, with the pad positions and the drop by region from run 8.

Clock trees and crossings
-------------------------

Mean insertion delay and skew between the clocks are run 8's clock arrival
figures. Crossing slacks are from a timing session in OpenROAD on the final
DEF, with run 8's SPEF for the corner, its copies of the sequential
libraries, and ``constraints/func.sdc`` read after ``clock_tree_built`` is
set, with every clock propagated. The session reproduced run 8's worst setup
(+80.9 ps at SS) and hold (+29.6 ps at SS, +6.9 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean insertion, ``core_clk`` / ``axi_clk`` (ps)
     - 219.1 / 232.1
     - 131.8 / 137.4
   * - ``axi_clk`` later than ``core_clk`` (ps)
     - 13.0
     - 5.6
   * - port registers from their mean, ``core_clk`` / ``axi_clk`` (ps)
     - 10.6 / 0.6
     - 8.2 / 0.6
   * - spread of all ``core_clk`` / ``axi_clk`` sinks (ps, flow report)
     - 61.7 / 32.3
     - 39.0 / 18.6
   * - core-to-AXI worst setup / hold (ps)
     - +130.8 / +59.2
     - +191.7 / +21.5
   * - AXI-to-core worst setup / hold (ps)
     - +111.3 / +85.3
     - +586.1 / +31.5

The worst core-to-AXI setup path runs from the core reset synchronizer to
``s_axi_arready``. Between registers, core-to-AXI setup is +399.5 ps at SS.
The worst AXI-to-core paths run inside ``u_regs`` (``read_word`` to
``core_read_data`` for setup, ``w_data`` to ``write_data`` for hold).

Worst paths by group
--------------------

The same session reports the worst path of each group (``PATHS_MODE=func
PATHS_CORNER=SS PATHS_OUT=<stem> openroad -exit runs/closure_paths.tcl``,
from the project's root, with ``PATHS_RUN`` naming the sign-off run's
folder). The excerpts are
``runs/closure_setup_func_SS.txt`` (setup, func at SS),
``runs/closure_hold_func_FF.txt`` and ``runs/closure_hold_shift_FF.txt``
(hold at FF), written by ``runs/closure_paths.tcl``. No path runs from an
input straight to an output. The last column is the setup slack with a
clock 10% faster (969.7 ps), where every setup path loses 97.0 ps and hold
does not change.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Hold, shift FF (ps)
     - What limits it
     - Setup at +10% (ps)
   * - register to register
     - +109.8
     - +8.2
     - +8.2
     - setup: 25 levels from ``u_counter.input_data`` to a counter value;
       hold: a scan input next to its chain neighbour in a slice queue
     - +12.8
   * - input to register
     - +80.9
     - +6.9
     - +6.9
     - setup: the 430 ps budget of ``pa_valid`` and 85 ps of hold buffers
       on the same path; hold: ``s_axi_awaddr`` with a minimum input delay
       of 0
     - -16.1
   * - register to output
     - +130.8
     - +51.0
     - +51.0
     - the 750 ps budget of ``s_axi_arready`` and ``s_axi_wready`` behind
       the core reset synchronizer
     - +33.8
   * - into the macros
     - +433.7
     - +16.6
     - +16.6
     - hold: the macro's 50 ps hold time on ``wen_in``
     - +336.7
   * - out of the macros
     - +520.3
     - +166.3
     - +166.3
     - the macro's read data, registered at the next edge
     - +423.3

With a clock 10% faster only the ``pa_valid`` input path fails, by about
16 ps. It would pass with the intake budget cut to about 410 ps, or with
the hold buffers on that path moved to the branches that need them.
Register-to-register paths would keep about 13 ps. Hold in shift is the same
as in func, because the trees and the minimum port delays are the same.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - Picture
     - Target
     - Shows
   * - ``doc/images/layout.png``
     - ``make readme-picture``
     - final placement, cells coloured by their region guide, macros, guides
       and pin groups
   * - ``doc/images/clock_tree.png``
     - ``make clock-picture``
     - both trees, each net drawn from its driver to each load, with
       buffers, 142 clock gates and 9,230 sinks dimmed
   * - ``doc/images/congestion.png``
     - ``make congestion-picture``
     - the route stage's global route of the tree database: share of the
       tracks used or reserved in each 0.57 um gcell, and the gcells with a
       layer over its capacity

.. image:: ../doc/images/clock_tree.png
   :alt: clock trees of core_clk and axi_clk over the die

.. image:: ../doc/images/congestion.png
   :alt: global route congestion by gcell

The congestion picture routes ``4_cts.odb`` again with the route stage's
layers and adjustments, without timing. That route had 206 gcell edges over
capacity, against 208 in the route stage's own report. The overflows lie
over the counter unit and at the pin edges of the east macros.

DRC coverage
------------

The deck ran on 40 windows of 10 um in each run, one after the other with
``--seed`` 2, 3, 4 and 5. The windows of each run were read from the cells
in its window clips. Two clips (one almost empty, one mostly macro) may lie
one window off.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - New windows
     - Windows so far
     - Violations
     - Markers in stock rules (rules)
   * - run 8 (no seed)
     - 40
     - 40
     - 40
     - 0
     - 35,796 (18)
   * - seed 2
     - 40
     - 28
     - 68
     - 0
     - 34,131 (17)
   * - seed 3
     - 39
     - 21
     - 89
     - 0
     - 31,686 (18)
   * - seed 4
     - 40
     - 11
     - 100
     - 0
     - 33,677 (16)
   * - seed 5
     - 39
     - 8
     - 108
     - 0
     - 34,830 (18)

Together the five runs covered 108 of the 176 windows outside the notch,
and no window in the notch. The draw favours dense windows: the nine over the
counter unit were all in run 8, and each later run drew three to eight of
them again. The
map below gives the run that first covered each window (8 for run 8, 2 to
5 for the seeds, a dot for none, blank in the notch), north at the top.

::

        x 0          100        190
   y 90   ......5..4.3..
     80   3238.33488.8..
     70   .223.44.22.4..
     60   2.588....2..85
     50   8282..84.84484882388
     40   2.8.4..3.832.82.3888
     30   .2.....3888..8..2888
     20   .2.5..3.8885.8...223
     10   5228....88823323.385
      0   22......235323482283

The windows of each run, as column and row (x and y divided by 10 um):

::

   run 8   0,5 2,4 2,5 3,1 3,6 3,8 4,6 6,5 8,1 8,2 8,3 8,8 9,1 9,2 9,3 9,4
           9,5 9,8 10,1 10,2 10,3 11,8 12,5 12,6 13,2 13,3 13,4 14,5 15,0
           15,5 17,3 17,4 18,0 18,1 18,3 18,4 18,5 19,3 19,4 19,5
   seed 2  0,0 0,4 0,5 0,6 1,0 1,1 1,2 1,3 1,5 1,7 1,8 2,1 2,7 3,5 8,0 8,3
           8,7 9,3 9,6 9,7 10,1 10,2 10,3 11,1 11,4 12,0 12,5 13,3 13,4 14,1
           14,4 14,5 16,0 16,3 16,5 17,0 17,2 17,3 17,4 18,2
   seed 3  0,4 0,5 0,8 1,1 1,2 1,5 1,7 2,8 3,5 3,7 5,8 6,2 6,8 7,3 7,4 8,0
           9,0 9,1 9,8 10,2 10,3 10,4 11,0 11,9 12,1 13,0 13,1 15,1 16,3 16,4
           16,5 17,1 17,5 18,0 18,1 18,2 19,0 19,2 19,5
   seed 4  1,0 1,1 1,2 1,3 1,8 2,1 3,6 4,4 5,7 5,8 6,7 7,5 7,8 8,0 8,2 8,3
           9,2 9,3 9,4 9,8 9,9 10,1 10,5 11,1 11,5 11,7 11,8 12,1 13,0 13,2
           13,4 13,5 14,0 15,5 17,0 17,1 17,5 18,0 18,1 18,4
   seed 5  0,0 0,1 1,1 1,7 2,6 3,2 3,6 3,8 5,8 6,9 7,3 7,5 8,1 8,2 8,3 8,8
           9,1 9,2 9,3 10,0 10,1 10,3 11,2 12,5 13,0 13,2 13,3 13,6 14,4 16,3
           16,5 17,2 17,3 17,5 18,4 18,5 19,1 19,2 19,4

No run found a violation. The markers lie in the rules that sign-off leaves
unjudged, mostly via-to-metal rules on M3 to M8 (``V5.M6.AUX.2`` alone
6,400 to 9,300). Seed 2 alone showed ``GATE.S.1``, 11 markers at one place
(128.3, 49.5) um, where a half-site filler stands between an inverter and a
hold buffer. 68 windows outside the notch have not been checked by any run.

What failed or was not checked
------------------------------

* The mechanism of the residual 2.0 to 2.6 mV between the two solvers was
  not found. It is confined to the rails next to the worst cells.
* The flow's estimate still uses the default activity. It cannot read the
  workload's activity without sign-off's own files, so it stays an upper
  bound. Its M8 and M9 values are 16% and 11% below the kit's (0.3 mV here).
* Sign-off can change neither the strap resistance nor the activity, and
  takes points only, so those cases ran in the flow's analysis alone.
* The path excerpts are from a session of the project's own, not from
  sign-off's logs, which do not group paths. Its worst setup and hold equal
  run 8's.
* The congestion picture reroutes the tree database without timing, so it
  differs slightly from the route stage's timing-driven global route.
