Port timing of the compact derivative
=====================================

The compact derivative times its ports as the base does. Each port budget
counts from the clock pin of the register whose clock arrives nearest the
mean, which ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl`` picks when the
constraints are read on a built tree and gives to the port delays as a
reference pin. The flow's timer and sign-off read such a budget from
different sides of that register's clock arrival. This record gives the
measured difference, the flow settings that remove it
(``flow/primdist-compact/port_timing.tcl``) and the check that compares the
two on a layout (``tools/compact_ports.mk``).

Measurement
-----------

Both readings were taken on the base's routed layout
(``build/pnr/6_final``), which has the same constraints, and on the
derivative's (``build/compact/pnr/6_final``). Sign-off's timing came from
``signoff run signoff/primdist.toml --only timing --out
build/signoff/ports-base -j 4`` and the same run of
``signoff/primdist-compact.toml`` into ``build/signoff/ports-compact``.
Sign-off extracts the layout once and reads the same SPEF at SS, TT and FF,
in one timing run for each mode and corner. Its ``sta.tsv`` in
``timing/func/SS`` and ``timing/func/FF`` lists the worst path to every
endpoint with its start point, so it gives every output's slack and, for
an input, the paths on which it launches the worst path to an endpoint.

The flow's side comes from ``flow/primdist-compact/port_slacks.tcl``, which
loads a stage at SS and FF together as the stage scripts do, writes every
output's slack and every input's slack to each endpoint at both corners,
and reports the named ports' paths in full (``-format
full_clock_expanded``). ``port_compare.py`` pairs each of sign-off's port
paths with the flow's path between the same two points. The slacks
(``.tsv``), full paths (``.rpt``) and comparisons (``.compare.txt``) of
each run are in ``build/ports/base`` and ``build/ports/compact``. The named ports are
the three readies and one input and one output of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Input
     - Output
   * - primitive intake
     - ``pa_valid``
     - ``pa_ready``
   * - engine links
     - ``e0_rq_valid``
     - ``e0_wk_valid``
   * - AXI4-Lite
     - ``s_axi_bready``
     - ``s_axi_rvalid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``

The base's own report (``flow/primdist/report.tcl``) reads the constraints
before extraction. Run as ``make`` runs it, with the reports written to
``build/ports/base-report``, it gave ``s_axi_arready`` +98.3 ps at SS, and
``port_slacks.tcl`` with ``PORT_ALIGN=0 PORT_SDC_FIRST=1`` gives the same
figures, which are the "before" column for the base below.

Cause
-----

The reference registers and their rising clock arrivals on the base's
layout were these:

.. list-table::
   :header-rows: 1

   * - Reader
     - Clock
     - Reference register
     - SS early / late (ps)
     - FF early / late (ps)
   * - flow, constraints read before extraction
     - ``core_clk``
     - ``u_counter.g_counter[4].value[13]``
     - 202.3 / 241.3
     - 117.3 / 137.6
   * - flow, constraints read before extraction
     - ``axi_clk``
     - ``u_regs.aw_full``
     - 217.1 / 248.2
     - 128.9 / 146.5
   * - flow, constraints read after extraction
     - ``core_clk``
     - ``g_slice[0].u_slice.u_queue.g_entry[6].data[28]``
     - 198.0 / 241.7
     - 120.4 / 143.4
   * - flow, constraints read after extraction
     - ``axi_clk``
     - ``u_regs.s_axi_rdata[3]``
     - 217.2 / 248.3
     - 128.9 / 146.4
   * - sign-off, SS
     - ``core_clk``
     - ``g_slice[1].u_slice.u_queue.g_entry[5].data[46]``
     - 198.0 / 240.3
     - -
   * - sign-off, SS
     - ``axi_clk``
     - ``u_regs.w_data[12]``
     - 216.7 / 247.5
     - -
   * - sign-off, FF
     - ``core_clk``
     - ``g_slice[2].u_slice.u_queue.g_entry[4].data[25]``
     - -
     - 120.6 / 143.1
   * - sign-off, FF
     - ``axi_clk``
     - ``u_regs.s_axi_rdata[0]``
     - -
     - 128.7 / 146.2

Sign-off's registers are the ``nearest`` lines of its ``sta.tsv``, and
their arrivals were read by ``report_arrival`` in an ``openroad`` run on
sign-off's own database, SPEF and constraints (the SS late arrival of
``u_regs.w_data[12]`` is the one in sign-off's ``setup.rpt``). Sign-off
picks its register at each corner on its own, the flow one register for
both. The sides that each reader takes are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's timer
     - Sign-off
   * - output setup
     - early arrival, with a reconvergence credit for the tree that the
       launching register shares with the reference
     - late arrival, no credit
   * - output hold
     - late arrival, with that credit
     - early arrival, no credit
   * - input setup
     - late arrival
     - late arrival
   * - input hold
     - early arrival
     - early arrival

An output therefore reads worse in the flow by the register's spread less
the credit. The readies are launched by the core reset synchronizer on
``core_clk`` and captured against an ``axi_clk`` register, so they get no
credit and read the whole spread worse (31.1 ps at SS: +98.3 ps against
+130.8 ps on ``s_axi_arready``). ``s_axi_rvalid`` is launched on ``axi_clk``,
and the flow credits it 25.8 ps::

       0.63  248.80 ^ u_regs.s_axi_rvalid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.25 2350.58 ^ u_regs.s_axi_rdata[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      25.82 2344.40   clock reconvergence pessimism
    -750.00 1594.40   output external delay
            1169.02   slack (MET)

It reads only 8.0 ps worse than sign-off (+1169.0 ps against +1177.0 ps).
Shifting every output by the spread alone made ``e0_wk_valid`` read 25.1 ps
better than sign-off at SS setup, so the shift has to follow each output's
paths. Inputs are read from the same sides. They differ only where the
flow's register is off the mean at a corner, which happens when the
constraints are read before the wires are known: the base's
``u_counter.g_counter[4].value[13]`` is 2.0 ps late at SS and 4.5 ps early
at FF.

Alignment in the flow
---------------------

``align_port_delays`` in ``flow/primdist-compact/port_timing.tcl`` reads
back every port delay that has a reference pin (by ``write_sdc``) and sets
each again on its own clock, edge and reference pin with a moved value.
The timer updates such a delay in place. OpenSTA crashes some time after an
input delay with a reference pin is moved to another clock or unset, and
``/opt/signoff/sdc.tcl`` refuses both. In an ``openroad`` run with that file
loaded it accepted the same change and refused a move of ``pa_valid`` to
``axi_clk``. The moves are these:

* An output's -max value is eased by what its worst setup path at the
  setup corner (SS) reads worse than in sign-off. The proc finds up to ten
  paths to each output, takes for each the register's late arrival and no
  credit in place of the early arrival and the credit, and takes the worst
  of them. Paths beyond the tenth are taken with the least correction.
* An output's -min value is eased in the same way for hold, by the least
  such move over SS and FF, so that no corner reads hold better than
  sign-off.
* Output moves also take in the reference register's offset from the mean
  arrival (``mean_clock_arrival``) at each corner, because sign-off's own
  register sits at the mean. An input moves by that offset alone: its -max
  value by the offset at SS, and its -min value by the offset that reads
  worst over SS and FF.

Each call starts again from the values that the constraints gave, so a
second call or a call after another ``read_sdc`` gives the same delays
(checked with ``write_sdc`` on the base). Before the tree the constraints
have no reference pin, and the proc says so and changes nothing. It prints
each register's arrivals and offsets and the range of each move, for
example on the derivative's layout::

    [layout] port delays: g_slice[0].u_slice.u_queue.g_entry[4].data[9]$_DFF_P_/CLK (core_clk) arrives SS 206.8 to 252.9 ps (-0.0 ps from the mean), FF 122.6 to 146.5 ps (+0.0 ps from the mean)
    [layout] port delays: 808 output -max values on g_slice[0].u_slice.u_queue.g_entry[4].data[9]$_DFF_P_/CLK eased by 16.5 to 35.9 ps
    [layout] port delays: 42 output -max values on u_regs.s_axi_rdata[27]$_DFFE_PP_/CLK eased by -0.0 to 32.9 ps

FF setup then reads better than sign-off by the difference of the two
corners' moves (up to 19.3 ps), and SS hold of the outputs reads worse by
up to 17 ps on sign-off's parasitics. The least sign-off slack on any port
path is 191.8 ps (base) and 222.9 ps (derivative) for FF setup, and 29.6 ps
and 30.2 ps for SS hold, so neither can bind.

Calling it from the stage scripts
---------------------------------

You source the file right after each ``read_sdc`` of the functional
constraints and call ``align_port_delays $place(setup_corner)`` once the
parasitics that the next repair or report uses are in place. The moves
follow the clock tree and the parasitics, so a call made before them is
out of date.

.. list-table::
   :header-rows: 1

   * - Script
     - Source after
     - Call ``align_port_delays $place(setup_corner)`` after
   * - ``place.tcl``
     - ``read_sdc``
     - not needed (no tree, nothing to align)
   * - ``clock.tcl``
     - both ``read_sdc``
     - the ``estimate_parasitics -placement`` right after the second
       ``read_sdc``, before ``report_clock_trees`` and the repair
   * - ``route.tcl``
     - ``read_sdc``
     - the ``estimate_parasitics -global_routing`` under "Repair timing on
       the global routes", before ``repair_design``
   * - ``finish.tcl``
     - ``read_sdc``
     - not needed (no port is timed)
   * - ``report.tcl``
     - ``read_sdc``
     - the same ``read_sdc``, which follows the parasitics, in both modes

Results
-------

The tables give each named port's slack in ps: before alignment, after it
on the flow's own extraction, after it on sign-off's parasitics
(``PORT_SPEF``), and sign-off's. On the base, "before" is the base's
report, with the constraints read before extraction. On the derivative it
is the derivative's report, which reads them after extraction. An input's
figure is its worst over the endpoints that sign-off reports for it.

Base, SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup, before
     - after
     - after, sign-off's parasitics
     - sign-off
     - FF hold, before
     - after
     - after, sign-off's parasitics
     - sign-off
   * - ``s_axi_awready``
     - 121.2
     - 152.5
     - 153.7
     - 153.5
     - 34.2
     - 51.8
     - 51.7
     - 51.6
   * - ``s_axi_wready``
     - 122.3
     - 153.6
     - 154.8
     - 154.7
     - 33.6
     - 51.2
     - 51.1
     - 51.0
   * - ``s_axi_arready``
     - 98.3
     - 129.5
     - 131.0
     - 130.8
     - 45.4
     - 62.2
     - 61.3
     - 61.3
   * - ``pa_valid``
     - 76.2
     - 75.9
     - 80.0
     - 80.9
     - 19.1
     - 22.2
     - 22.5
     - 25.2
   * - ``pa_ready``
     - 191.4
     - 223.6
     - 229.5
     - 229.5
     - 68.0
     - 77.5
     - 75.8
     - 75.7
   * - ``e0_rq_valid``
     - 261.8
     - 261.5
     - 264.3
     - 264.5
     - 25.5
     - 28.6
     - 28.1
     - 28.2
   * - ``e0_wk_valid``
     - 270.1
     - 302.3
     - 304.5
     - 304.3
     - 62.8
     - 76.6
     - 75.6
     - 75.5
   * - ``s_axi_bready``
     - 1172.0
     - 1171.9
     - 1173.4
     - 1173.6
     - 14.6
     - 14.5
     - 14.0
     - 14.1
   * - ``s_axi_rvalid``
     - 1168.8
     - 1174.2
     - 1177.1
     - 1177.0
     - 58.5
     - 61.6
     - 60.5
     - 60.5

Base, SS hold:

.. list-table::
   :header-rows: 1

   * - Port
     - SS hold, before
     - after
     - after, sign-off's parasitics
     - sign-off
   * - ``s_axi_awready``
     - 56.4
     - 73.8
     - 73.2
     - 86.4
   * - ``s_axi_wready``
     - 55.5
     - 72.9
     - 72.2
     - 85.5
   * - ``s_axi_arready``
     - 74.9
     - 91.3
     - 89.7
     - 104.5
   * - ``pa_valid``
     - 58.9
     - 54.5
     - 55.3
     - 61.0
   * - ``pa_ready``
     - 144.0
     - 156.3
     - 153.1
     - 169.0
   * - ``e0_rq_valid``
     - 88.7
     - 84.3
     - 83.4
     - 83.4
   * - ``e0_wk_valid``
     - 135.2
     - 162.7
     - 155.1
     - 168.1
   * - ``s_axi_bready``
     - 43.4
     - 43.6
     - 42.0
     - 42.6
   * - ``s_axi_rvalid``
     - 137.3
     - 140.2
     - 137.6
     - 139.5

Derivative, SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup, before
     - after
     - after, sign-off's parasitics
     - sign-off
     - FF hold, before
     - after
     - after, sign-off's parasitics
     - sign-off
   * - ``s_axi_awready``
     - 138.3
     - 171.2
     - 169.9
     - 169.9
     - 19.7
     - 38.5
     - 39.2
     - 39.2
   * - ``s_axi_wready``
     - 138.5
     - 171.4
     - 170.2
     - 170.2
     - 19.5
     - 38.4
     - 39.0
     - 39.0
   * - ``s_axi_arready``
     - 139.2
     - 172.2
     - 170.7
     - 170.7
     - 18.5
     - 37.3
     - 38.0
     - 38.0
   * - ``pa_valid``
     - 180.0
     - 180.0
     - 184.6
     - 183.9
     - 20.1
     - 20.1
     - 19.8
     - 20.4
   * - ``pa_ready``
     - 231.2
     - 267.1
     - 270.8
     - 272.0
     - 66.1
     - 82.6
     - 79.6
     - 79.3
   * - ``e0_rq_valid``
     - 266.1
     - 266.1
     - 269.8
     - 268.7
     - 28.1
     - 28.1
     - 26.8
     - 27.4
   * - ``e0_wk_valid``
     - 317.1
     - 333.6
     - 333.3
     - 334.5
     - 56.6
     - 64.3
     - 63.7
     - 63.3
   * - ``s_axi_bready``
     - 1170.0
     - 1170.1
     - 1170.9
     - 1171.0
     - 13.1
     - 13.1
     - 13.0
     - 13.0
   * - ``s_axi_rvalid``
     - 1179.2
     - 1184.4
     - 1184.8
     - 1184.9
     - 54.4
     - 57.5
     - 57.2
     - 57.2

Derivative, SS hold:

.. list-table::
   :header-rows: 1

   * - Port
     - SS hold, before
     - after
     - after, sign-off's parasitics
     - sign-off
   * - ``s_axi_awready``
     - 41.2
     - 60.0
     - 61.3
     - 75.5
   * - ``s_axi_wready``
     - 41.1
     - 59.9
     - 61.1
     - 75.3
   * - ``s_axi_arready``
     - 40.1
     - 58.9
     - 60.2
     - 74.3
   * - ``pa_valid``
     - 65.4
     - 65.4
     - 65.7
     - 65.0
   * - ``pa_ready``
     - 146.5
     - 163.0
     - 157.2
     - 172.1
   * - ``e0_rq_valid``
     - 93.6
     - 93.6
     - 92.2
     - 91.2
   * - ``e0_wk_valid``
     - 122.7
     - 130.4
     - 123.2
     - 138.1
   * - ``s_axi_bready``
     - 42.1
     - 42.1
     - 41.7
     - 41.6
   * - ``s_axi_rvalid``
     - 127.0
     - 130.1
     - 129.6
     - 131.7

On sign-off's parasitics every named port agrees with sign-off within 3 ps
at SS setup and FF hold, the largest difference being ``pa_valid`` at FF
hold on the base (2.6 ps pessimistic). The most optimistic difference over
every port path that sign-off reports is this (flow less sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Layout and reading
     - SS setup
     - FF hold
     - SS hold
   * - base, before (the base's report)
     - +6.8 (``e7_rq_data[23]``)
     - +2.4 (``s_axi_wvalid``)
     - +13.9 (``e5_rq_valid``)
   * - base, after
     - +6.5 (``e7_rq_data[23]``)
     - +4.5 (``e5_rq_valid``)
     - +9.5 (``e5_rq_valid``)
   * - base, after, sign-off's parasitics
     - +0.2
     - +0.2
     - +0.2
   * - base, after, constraints read before the parasitics, sign-off's parasitics
     - +1.8
     - +0.1
     - +1.8
   * - derivative, before (the derivative's report)
     - +2.7 (``e7_wk_credit``)
     - +2.5 (``scan_in[0]``)
     - +6.4 (``scan_in[13]``)
   * - derivative, after
     - +3.4 (``e5_wk_data[37]``)
     - +4.7 (``e1_wk_data[4]``)
     - +6.4 (``scan_in[13]``)
   * - derivative, after, sign-off's parasitics
     - +1.2
     - +0.4
     - +1.2
   * - derivative, after, constraints read before the parasitics, sign-off's parasitics
     - +3.0
     - +0.9
     - +2.8

What is left on the flow's own extraction is the extraction's. With the
same alignment, swapping the flow's extraction for sign-off's SPEF takes
the base's +9.5 ps at SS hold on ``e5_rq_valid`` to under 0.2 ps. That path
runs through hold buffers whose delay the flow's extraction reads 6 ps
longer (``input3023``, 71.5 ps against 65.5 ps), and the difference was
there before alignment too (+13.9 ps). The route stage's hold margin
(5 ps) covers the 4.5 ps and 4.7 ps at FF hold.

Checks
------

``tools/compact_ports.mk`` runs the comparison on a level's final layout
(``PORTS_STAGE``, 6_final by default). It reads sign-off's timing from the
folder of a ``signoff run ... --only timing --out`` made beforehand and
stops if it is missing:

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make compact-ports``
     - aligned port delays on sign-off's parasitics against sign-off
       (``build/signoff/ports-compact``); fails on a named port more than
       3 ps from sign-off at SS setup or FF hold, or any port path more
       than 3 ps better than sign-off at SS setup, FF hold or SS hold
   * - ``make compact-ports-report``
     - the same on the flow's own extraction, with the delays as given and
       as aligned; fails only where it can't run
   * - ``make compact-ports-selftest``
     - the check with the move reversed, which must fail on
       ``s_axi_arready`` at SS setup
   * - ``make compact-ports-base`` and its ``-report`` and ``-selftest``
     - the same on the base (``build/signoff/ports-base``)

``compact-ports`` and ``compact-ports-base`` pass. The self-tests failed as
they must, for example on the derivative::

    FAIL s_axi_awready: SS max flow 104.64 ps, sign-off 169.92 ps
    FAIL s_axi_awready: FF min flow 1.90 ps, sign-off 39.17 ps

``port_compare.py`` exits with 2 on a missing or truncated file of either
side, which was seen on a copy without its end line and on a missing
sign-off folder.

Not checked
-----------

* The stage scripts were not changed, and no layout was built with the
  alignment. ``align_port_delays`` was called between ``repair_design``,
  ``repair_timing -setup``, ``repair_timing -hold``, ``detailed_placement``,
  a second ``read_sdc`` and extraction in a run on the base's clock tree
  database (``build/pnr/4_cts.odb``, nothing written), without an error.
* With the constraints read before the parasitics, as ``route.tcl`` reads
  them, the base's inputs read up to 7.5 ps worse at FF hold on sign-off's
  parasitics (``pa_valid`` +17.6 ps against +25.2 ps). The register picked
  without wires is 1.3 ps late at SS and 4.8 ps early at FF there, and one
  value can't serve both corners. Reading the constraints after the
  global-route estimate would avoid it.
* Inputs are compared only on the paths that sign-off reports, which on the
  base are those of 421 of the 592 timed inputs at setup and 589 at hold
  (527 and 590 on the derivative).
* On the same parasitics the flow's timer reads the early delay of some
  AND-OR gates shorter than sign-off does (``_39211_``, an ``AO32x1`` with
  two inputs on one net, 23.6 ps against 37.6 ps at SS), which makes
  ``pa_desc[108]`` read 28.9 ps worse at SS hold, and their late delay
  longer, which makes ``pa_valid`` read up to 16.3 ps worse at SS setup.
  This is not at the ports alone.
* The shift mode, the TT corner and the stages before 6_final were not
  compared. The machine's ``openroad`` lacks the path end's
  ``check_crpr``, so ``align_port_delays`` runs only in the layout flow's
  timer.
