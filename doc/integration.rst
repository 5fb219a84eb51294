Integration notes
=================

``primdist`` is delivered as one hardened block with its own GDS, LEF
abstract, Liberty views of the functional and scan shift modes for the slow
and fast corners, netlist, SPEF and SDC.
This page lists what the chip's top level must provide around it.

Outline and pins
----------------

The block is an L in a 2:1 bounding box. The command processor's tile sits in
the north-east notch (x from 0.7 W, y from 0.6 H), and the notch edges carry
no pins. The pin order is written by the floorplan script and is described in
the floorplan page.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - engines 0 (north) to 3 (south)
   * - east, below the notch
     - engines 4 (south) to 7 (north)
   * - north, west of the notch
     - ``pa_valid``, ``pa_desc``, ``pa_ready``
   * - south
     - AXI4-Lite, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``,
       scan

Revisions
---------

Two revisions of the block and two of its speed grade are delivered, and
the driver tells the revisions apart by ``ID`` bits 15:8:

.. list-table::
   :header-rows: 1

   * - ``ID`` bits 15:8
     - Revision
     - Ordering
   * - 1
     - base
     - one ordered primitive retired per token rotation
   * - 2
     - run-retirement revision of release 1.1
     - two per rotation where one engine owns consecutive ordered
       primitives, unless ``CONTROL.RUN_RETIRE_OFF`` is 1
   * - 2
     - speed grade ``primdist-fast``, at 1.125 GHz, laid out again with
       spare cells in release 1.3
     - as the run-retirement revision of release 1.1
   * - 3
     - revision 3 of the speed grade (``primdist-fast-eco``), a metal
       change of release 1.3 on the grade's layout
     - as the base until the driver writes 0 to ``CONTROL.RUN_RETIRE_OFF``,
       which is 1 after a core reset; then as the grade

The speed grade is the run-retirement revision of release 1.1, built again
from RTL to GDS for a ``core_clk`` of 1.125 GHz. Every port and register
behaves as in that revision, cycle for cycle, so the driver treats the two
alike and needs no way to tell them apart. The grade fills the same tile
with the same pins, pin order, bumps and macros, so a chip built for
36 Gb/s GDDR7 takes it in place of the revision without a change around
the block.

Release 1.3 withdraws the views of the speed grade of release 1.2. That
layout has no spare cells, and revision 3's metal masks fit only the
grade's layout of release 1.3, so a part built from the 1.2 views cannot
take revision 3. Both grade layouts read revision 2 and behave alike at
every port.

Revision 3 differs from the grade in the metal layers M2 to M4 and the vias
V1 to V3 alone (section Views gives the mask list). A part built with
revision 3 orders as the base after every core reset, whatever the driver,
until the driver writes 0 to ``CONTROL`` (Primitive distributor interface,
section Revision 3 of the speed grade). A driver qualified for run
retirement writes 0 after every core reset and waits for the response. A
driver that never writes ``CONTROL`` gets the base's ordering. The base and
the run-retirement revision of release 1.1 have no spare cells, so a logic
change of either needs every mask again.

Release 1.1 withdraws the views of the run-retirement revision of release
1.0. That revision reads revision 1 in ``ID`` and has no ``CONTROL``
register, so a driver cannot tell a part built from it from the base, and
its write of ``RUN_RETIRE_OFF`` would be ignored without an error. Do not
build a part from those views. Revision 1 in ``ID`` then always means the
base.

The views of releases 1.0 to 1.5 carry two faults of the register slave
(Design review, cases M1 and M2), which the layouts made from the repaired
sources do not (record Register-slave repair), and both read the same
``ID``. In a part built from the earlier views a core reset can drop the
AXI readies between ``axi_clk`` edges and hang an AXI master that stays out
of the core reset, so assert ``axi_rst_n`` with every ``core_rst_n`` there;
and ``ORDERED_IDLE`` can read 1 while an ordered primitive waits in the
input buffer behind a stall, so a counter write made on that reading can
reach that primitive's request. Revision 3's metal change is made on the
repaired grade's layout, and its masks fit that layout alone.

In the revision, ``RUN_RETIRE_OFF`` is cleared by every core reset, so run
retirement is on again after one. If the driver uses the bit, it must write
``CONTROL`` after every core reset and wait for the write's response before
it sends ordered work. The edges at which a write takes effect are given in
the interface page (Primitive distributor interface, section Turning run
retirement off).

Views
-----

Each revision and the speed grade are handed off as the views below.
``make handoff-base`` builds the views of the base revision from its
signed-off layout (``build/pnr/6_final``) into ``build/handoff/base/``,
``make handoff-eco`` those of the run-retirement revision from its ECO layout
(``build/eco/pnr/7_eco``) into ``build/handoff/eco/``, and
``make handoff-fast`` those of the speed grade from its ECO layout
(``build/fast/pnr/7_eco``) into ``build/handoff/fast/``, and ``make
handoff-fast-eco`` those of revision 3 from its patched layout
(``build/fast-eco/pnr/8_metal``) into ``build/handoff/fast-eco/``, and
``make handoff-compact`` those of the compact derivative from its final
layout (``build/compact/pnr/6_final``) into ``build/handoff/compact/``, and
``make handoff-compact-fast`` those of its speed grade from its ECO layout
(``build/compact-fast/pnr/7_eco``) into ``build/handoff/compact-fast/``.
``make handoff`` builds all six. The grade's folder also holds the spare-cell
list (``primdist.spares.txt``) for later changes, and revision 3's holds
its own spare list and the mask list (``primdist.masks.txt``), each
written after its check and the check's self-test have passed. The hand-off reads each layout as it stands and never
remakes it, so the views are always those of the layout that was signed off.
They are built, not committed. A revision takes about a minute with
``make -j4``, and each step runs on four threads.

In the table, REV stands for ``base``, ``eco``, ``fast``, ``fast-eco``,
``compact`` or ``compact-fast``,
and each file is its own make target. The checksums are those of
``build/handoff/REV/primdist.sha256`` from ``make handoff`` on the layouts
that ``make signoff`` rebuilt from commit a5c377c, in the same clean clone
and at the same commit (run 42 in ``runs/``); the file is written only
after every check below has passed.
The fast column is the grade with spare cells of release 1.3, the
fast-eco column its revision 3, and the compact column the derivative of
release 1.4, and the compact-fast column its speed grade of release 1.5.
Every view of the five earlier levels but the GDS equals the file of
release 1.4, and every view of the four earliest but the GDS that of
release 1.3. Every base and eco view equals the file of
release 1.1 but the GDS, whose stream records carry the time it was
written. Revision 3's abstract holds the same pins and shapes as the
grade's, with the supply pins listed first, since its database is read
from its DEF. The grade's views of release 1.2 are withdrawn (section
Revisions).

.. list-table::
   :header-rows: 1

   * - File (make target)
     - Made from
     - Corner or mode
     - sha256, base
     - sha256, eco
     - sha256, fast
     - sha256, fast-eco
     - sha256, compact
     - sha256, compact-fast
   * - ``build/handoff/REV/primdist.gds``
     - a copy of the final GDSII stream
     - all
     - ``d780e950996ea7cf60f549519311c66ff6045c6cf3fc56724614001fa8055136``
     - ``c3ba0c7f7db16f6da330edb5a2fbe8a1716d5dcf26de24f13c11f3ce912d5df4``
     - ``cdc1ec897956063fd82a6a7c66c681a33dfa0093a4e86688ac4cc15539c8d9f6``
     - ``ec109ebffe2dfdf45970e114618d49e7d0ab928668eb423d7c8a941571948f9b``
     - ``419aaf8f266ec3fbda8c24cfcb8f0042012a7b6e85fcfd78f489907623a9e07d``
     - ``30b1eab0fd0874f57908f29bb7422e58b4edc2bc3e53f43240db7b2103176cd3``
   * - ``build/handoff/REV/primdist.v``
     - a copy of the final netlist
     - all
     - ``f63c642197299897dcd5208eca529b4d448df41a3ecea3a6824a2c93dda01639``
     - ``d92ea73557d15c8e224951372b8ba5198ea858e7c451d7ff0b0cb45afd78e829``
     - ``20522dd1198b6db9ea21fbf6a8f44259b7cca51402e7de21dd7d742d10e9c55a``
     - ``5284da121879e3064fe7fa28565721bfd995dcf68aed37bb82bdfeaa0e2adae0``
     - ``7871ea730f7edf8d164bd3b50846b7c583114db6eb31bd209cedecc5133ec59c``
     - ``52abf3cbf5eb341c00ddff03c00035119a000f96a829b5dc9fb112e5668c1030``
   * - ``build/handoff/REV/primdist.lef``
     - the abstract of the final database (``flow/handoff/abstract.tcl``),
       with each port as a pin on its own layer, VDD and VSS as their M9
       straps, and M1 to M8 blocked over the L
     - all
     - ``af8d6d47c48f3921a6e12507f8e294787711b16ab7890fbbad7cb44d7bc9e7cf``
     - ``af8d6d47c48f3921a6e12507f8e294787711b16ab7890fbbad7cb44d7bc9e7cf``
     - ``af8d6d47c48f3921a6e12507f8e294787711b16ab7890fbbad7cb44d7bc9e7cf``
     - ``3dcd62d2ebf752afeb817de871041ca142197b51aeefcc45ec627cbf6e9061d5``
     - ``ad992322b4548f34e6a8a2663c121f628e55329e1bcc309a7b3cdae340d9f0f5``
     - ``ad992322b4548f34e6a8a2663c121f628e55329e1bcc309a7b3cdae340d9f0f5``
   * - ``build/handoff/REV/primdist.pins.txt``
     - the pin order read from the final DEF (``flow/handoff/pin_order.tcl``):
       edge, place along the edge, pin, layer and centre in um, in the order
       of the floorplan's pin table
     - all
     - ``011e95f3d0f28a592dd3ae06ae2813aabb1afd20057cd771d11bfb17183cea31``
     - ``011e95f3d0f28a592dd3ae06ae2813aabb1afd20057cd771d11bfb17183cea31``
     - ``011e95f3d0f28a592dd3ae06ae2813aabb1afd20057cd771d11bfb17183cea31``
     - ``011e95f3d0f28a592dd3ae06ae2813aabb1afd20057cd771d11bfb17183cea31``
     - ``28c44be53ffb4fa450dd2785113cfd0010ee4fac7869694803ab77bd7c88b77c``
     - ``28c44be53ffb4fa450dd2785113cfd0010ee4fac7869694803ab77bd7c88b77c``
   * - ``build/handoff/REV/primdist_SS.spef``
     - the extraction of the final DEF (``flow/handoff/parasitics.tcl``)
     - SS (maximum RC)
     - ``55d7569c7e0e328f7a3d6ec750b27be8ac84e20e4ab334229b8050c50c330a6a``
     - ``cad26869357f70571242e0c12ed3b8fdc0fc661f84ec6c224124743b8c685ae6``
     - ``6907924bccb91bc329e3f12aa363e806190ee9b598b4afe052d686ddd0229d6e``
     - ``aa6c74e3573b27d00efd30847010e1220e64f18148ba79470a3fe2e87cc873f8``
     - ``03f786dce1a5012a144943af79d3ce82a6a4315a97537d86cb63ad8f749a1bd2``
     - ``afe548b9225a737e68b1faaa69a0f73c8d1b26a7832d581701fb5393f6723f68``
   * - ``build/handoff/REV/primdist_FF.spef``
     - the same extraction
     - FF (minimum RC)
     - ``55d7569c7e0e328f7a3d6ec750b27be8ac84e20e4ab334229b8050c50c330a6a``
     - ``cad26869357f70571242e0c12ed3b8fdc0fc661f84ec6c224124743b8c685ae6``
     - ``6907924bccb91bc329e3f12aa363e806190ee9b598b4afe052d686ddd0229d6e``
     - ``aa6c74e3573b27d00efd30847010e1220e64f18148ba79470a3fe2e87cc873f8``
     - ``03f786dce1a5012a144943af79d3ce82a6a4315a97537d86cb63ad8f749a1bd2``
     - ``afe548b9225a737e68b1faaa69a0f73c8d1b26a7832d581701fb5393f6723f68``
   * - ``build/handoff/REV/primdist_SS.lib``
     - the timing model of the final database (``flow/handoff/timing_model.tcl``)
       with the SS libraries, the register file's view, the SS SPEF and
       ``constraints/views/func.sdc``
     - SS, func
     - ``4c342f7fe17d9a2e4894a201c9d498f056b0d4f6285d43e8a871d93cce845b62``
     - ``60c631ad096de50a53624bbdded78883abd3f80ee46e820d71059170fa07dad4``
     - ``e2a26ffdbf024d9b24e8d3d12aa37e36e12e4fa91d075a533f4f1a1fc1778d46``
     - ``26a3ef1f75707c574c25454faf175e63fb40fd78d911e0e4944afa6c04ab4ce2``
     - ``50f8bf8d0902cae93514b3dadadeb1c96924caaa967220af9b1075bcd922238e``
     - ``7a3a552d63cef4421c62b8ccf7369d6d04ac66eb20a88603528b2508863b97a7``
   * - ``build/handoff/REV/primdist_FF.lib``
     - the same at FF, in a session of its own
     - FF, func
     - ``7cd8d9b0aea00f006f1000faaf88060ea6344f5b06149ef6fccb32ae69e9d718``
     - ``2255a2ebb4c3819a3b5cab1666fad69aa543fafcfb6585289ec622528f5d3a6f``
     - ``626c4082cec83f4354e78cf0fc459fe94963b16dc524bbda988b79170844e146``
     - ``0bace813e9f6a8e6b0ccad8a53b9ba272e043a4de7748c84fc5b3bb313480c77``
     - ``ff438f47cd4eccd252848e2626c73bae39bf1b1e00f3d033d4a353d04b0013dd``
     - ``d774dbc98eadf9ae426ab359c1ecffdf351cd5fc8ae8ea4b82ced12f76c95479``
   * - ``build/handoff/REV/primdist_shift_SS.lib``
     - the timing model as ``primdist_SS.lib``, with
       ``constraints/views/shift.sdc``; library ``primdist_shift_SS``
     - SS, shift
     - ``3d578acb331d429babaec6c49eeff9bdf840097f85d3df8c92b3380c73e65364``
     - ``f00361164a721e9eae4a67147b87d667e61f3e01b61ea1ae1229d757cf9b4c8d``
     - ``e0d1359ba4a17c9a1d84ec21a4362dcdca3de7831a74cbbd1480ea5909193be5``
     - ``789f1fc6a11d26588b9506efe0504e2bd69e1aa3b84d240220723eafff9a2f8f``
     - ``2283e5daccbcc81aa86ea489c2728792fcd5f4e133bafbcbbe70be0a9c3a8992``
     - ``c71745c085136daeb9ca0016742fff86694f2fc72fee450697943ff8379fba67``
   * - ``build/handoff/REV/primdist_shift_FF.lib``
     - the same at FF, in a session of its own; library
       ``primdist_shift_FF``
     - FF, shift
     - ``50b88f05be50d25777a7920ba5c7bbac83ab68956c0a9e9342e8ff02f08d1a74``
     - ``e088199151334fcce48c8e2c9f189c193d5166d7d3dd8d7fa95c595e56eaa3a1``
     - ``788c98621c2b4598835bb5069576848c74aa8e9e5bd488307c282b51c47040df``
     - ``43fa98cc9a23baaf5b28d814fc38df331039460970c352de50babf91ed97581c``
     - ``ff9719f49aa85b14a55f086dc06c2214c89e9374b75b60d4f3f7b24c060bd6d4``
     - ``6f747a5905bf78761156262ff9e2c5307663de25ce9200dabc86d4857a54e37f``
   * - ``build/handoff/REV/primdist_func.sdc``
     - ``constraints/func.sdc`` read on the final database at SS and FF with
       the SPEF, and written out (``flow/handoff/constraints.tcl``)
     - func
     - ``60d2b32f3154ef3d29beef2b9dcf99843ab0968518a39b76e02854b11180a811``
     - ``d947601764580e032ce5b099c3c709c3684cb1265b899925cc7760d012fda6ce``
     - ``37d65a44cdb16cc4f23ab2ecf513fd91d06895424b478e0173900b4f2f42d36c``
     - ``37d65a44cdb16cc4f23ab2ecf513fd91d06895424b478e0173900b4f2f42d36c``
     - ``1c9586452044847e7aef0f6eab7b822a3d099e31d0771dfbda9d7ef10abf1903``
     - ``4ecc1c65b42ea3edeff0a8087ab624966cd64b5c9ac83b1c98f1f86bf92ad76e``
   * - ``build/handoff/REV/primdist_shift.sdc``
     - ``constraints/shift.sdc``, written the same way
     - shift
     - ``3635b8c35d1690c268f0dda5ac328fd0af7790b8c64d9e92e3744cd2f3497c67``
     - ``7e7346b214125e8ee3b3cbede7361c4275af12bcd5eda7ecbd4fa65f2aaed913``
     - ``44054162a2eda85da3a3621ab75dd81353a19811692f3254c3bf9d274aa1a057``
     - ``44054162a2eda85da3a3621ab75dd81353a19811692f3254c3bf9d274aa1a057``
     - ``787dce350f0098b81570bb72ff7fbd6382e738c722885127504e16249e59eccc``
     - ``3205c7e64a74012979263684f5ccffa4f2372442f557cf15ffadfae2226ca5bc``


Revision 3 needs new masks for these layers alone, read from the grade's
and revision 3's GDS files layer by layer (``primdist.masks.txt``). Every
other layer, the base layers and everything from V4 up among them, is
equal in the two files, so revision 3 reuses the grade's masks there.

.. list-table::
   :header-rows: 1

   * - Layer (GDS number)
     - Polygons changed
     - Area changed (um2)
   * - M2 (20/0)
     - 16
     - 0.154
   * - V1 (21/0)
     - 36
     - 0.012
   * - V2 (25/0)
     - 19
     - 0.006
   * - M3 (30/0)
     - 19
     - 0.308
   * - V3 (35/0)
     - 20
     - 0.009
   * - M4 (40/0)
     - 10
     - 0.357

The spare list names each of the grade's 352 spare cells with its type,
island and place. A later metal change of the grade or of revision 3 takes
its cells from the islands that it lists as free (350 after revision 3).

The speed grade has the same files in ``build/handoff/fast/``. Its
functional SDC is ``constraints/func_fast.sdc`` written the same way, with
``core_clk`` at 1.125 GHz and ``axi_clk`` at 562.5 MHz, and its functional
timing models are made at that clock. Its shift views are made as those of
the revisions.

The SPEF is the extraction that sign-off makes (OpenROAD's extractor with the
platform's rules and via resistances), repeated on the revision's own DEF, so
the views of a revision need nothing but its layout. On the base revision the
file equals sign-off's parasitics line for line. Its date is left blank, so
that a view rebuilt from the same layout keeps its checksum. The kit has one
rule set, so the SS and FF files are equal. The place-and-route tool's own
extraction is not used, because it reads 57.9 pF of net capacitance on the
base revision where sign-off reads 53.3 pF.

The timing models are of the functional mode (libraries ``primdist_SS`` and
``primdist_FF``) and of the scan shift mode (``primdist_shift_SS`` and
``primdist_shift_FF``). The shift models hold the scan ports and the shift
paths at the block's boundary, with both clocks at 100 MHz.
``constraints/views/func.sdc`` and ``constraints/views/shift.sdc`` read
their modes without the boundary driving cells, because a driving cell on a
clock port goes into every arc of a written model, and the chip adds its
own driver. Each model is written with only its own corner's libraries
loaded. With both corners in one session, the fast model can take the slow
clock-to-output times, which hides hold misses at the top. The register file
has only a typical view, which both corners read.

The shift models have the same pins and arcs as the functional ones. On the
base revision they differ only in their library names, their minimum
periods (by less than 0.01 ps) and the pulse width of ``core_clk`` at FF
(by up to 0.2 ps). The kit's scan flop keeps its setup and hold checks on D
and SI whatever ``scan_en`` is, and a model's arcs count from its clock
pins, so neither the period nor the port budgets enter them. ``scan_en`` has
no arc in either model, because each mode holds it constant, and no view
times its switch between shift and capture.

The SDC files need no helper script. Each port budget stands in them as a
delay against one register of its clock, the register nearest the mean clock
arrival at both corners. The writer names the slow library in every
``set_driving_cell``, and that name is taken out, so that the files read at
either corner.

Each view is read back before the checksums are written, and a check that
cannot read its view fails. ``make handoff-selftest`` spoils a copy of each
base view (the two models of each mode swapped between the corners,
``scan_out[15]`` taken out of both shift models, a clock tree arc taken out
of the SS shift model and its minimum periods raised to 12 ns, the pin
``pa_valid`` taken off the abstract, one net taken out of the SPEF, a port
renamed in the SDC) and passes only if every check fails on its spoiled
copy.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Base revision
   * - LEF
     - read in a fresh session with the technology LEF; every port a pin on
       the layer and at the place that the DEF gives; VDD and VSS on M9; M1
       to M7 blocked over the L and open over the notch
     - 1,471 signal pins; VDD 19 and VSS 18 straps; 17,508.7 um2
       blocked on each layer
   * - Liberty
     - per mode: both files read by OpenSTA; same pins and arcs; libraries
       named by mode and corner; a pin group for every port of the pin order
       and for nothing else; pulse width, period and tree arcs on both clock
       pins; every clock-to-output table smaller at FF than at SS at each
       index point that both cover; the largest setup requirement smaller at
       FF on every arc where it is positive at SS. Shift models also: setup
       and hold on each ``scan_in`` and clock-to-output on each ``scan_out``
       against the clock of its chain (``core_clk`` for chains 0 to 14,
       ``axi_clk`` for 15) and on no other, and minimum periods within
       10 ns
     - func and shift each: 1,507 pins (1,471 ports and 36 buses) and 9,202
       tables; 3,412 clock-to-output tables and 1,132 setup arcs, all
       smaller at FF; shift: 16 chains, minimum period 963.4 ps
       (``core_clk``) and 639.4 ps (``axi_clk``) at SS
   * - SPEF
     - read onto the netlist by OpenSTA without a message; every driver of a
       net with a load annotated
     - 35,074 nets; the 107 drivers without parasitics have no load (the
       ignored inputs, unread register file outputs and one adder output)
   * - SDC
     - read onto the netlist by OpenSTA without a message, so no name is
       unmatched; both clocks defined
     - func and shift pass

What the chip must provide
--------------------------

Supply
~~~~~~

The block takes its supply on M9 from the chip's bump map above it. The
abstract leaves M9 open between the VDD and VSS straps for the bumps. The
bump map that the drop was signed off with, and its limits, are given under
Power below.

Clocks
~~~~~~

``core_clk`` (937.5 MHz, or 1.125 GHz for the speed grade) and ``axi_clk``
(468.75 MHz, or 562.5 MHz for the speed grade) must come from one
generator, edge-aligned, with every second ``core_clk`` edge on an
``axi_clk`` edge. The block times paths between them as synchronous, with
both clock ports switching together, so any skew between the two ports comes
out of the slack of those paths.

The port budgets count from the mean clock arrival at the block's registers,
which lies one insertion delay after the clock port. Clock the chip's
registers that exchange data with the block at that arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Final layout report (ps)
     - Sign-off (ps)
     - Views (ps)
   * - ``core_clk``
     - SS
     - 219.8
     - 219.1
     - 203.5
   * - ``axi_clk``
     - SS
     - 232.7
     - 232.1
     - 226.0
   * - ``core_clk``
     - FF
     - 131.9
     - 131.8
     - 124.6
   * - ``axi_clk``
     - FF
     - 137.7
     - 137.4
     - 134.7

The final layout report (``build/pnr/reports/6_final_clocks.txt``) and
sign-off (``clock_arrival_*`` in ``report.json``, whose ``clock_latency_ns``
is the largest of them, 232.1 ps) both count the ``BUFx2_ASAP7_75t_R`` that
the block's constraints put in front of each clock port. The views leave it
out, and their models carry the tree from the port as a table over the
port's slew, so you add the delay of your own clock driver to the views'
figure. The figures are those of the base revision. The run-retirement
revision keeps the base's tree: its ten new flops hang on existing leaves,
and sign-off's ``frozen`` check found no other change to the tree. The
speed grade has a tree of its own, built for its clock, so take its
insertion delays from its own views rather than from this table.

Resets
~~~~~~

The resets may be asserted at any time. Hold each low for its minimum time
(``core_rst_n`` 4 ``core_clk`` cycles, ``axi_rst_n`` 2 ``axi_clk`` cycles).

The engines' link state must be reset with ``core_rst_n``. The chip must
release the reset of the block and of every engine within 8 ``core_clk``
cycles of each other, and an engine must wait 16 cycles after its own
release before it sends its first work credit.

``pa_ready`` and every ``eN_rq_credit`` fall at once when ``core_rst_n`` is
asserted, between ``core_clk`` edges; that is safe only with the engines'
link state reset with ``core_rst_n``, and a primitive that the geometry
source offers as a core reset begins is lost, as is everything the intake
holds. The AXI master may stay out of a core reset: a core reset moves
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` only just after
``axi_clk`` edges (low from the second ``axi_clk`` edge after ``core_rst_n``
falls until the second ``axi_clk`` edge after the release edge R), and a
transfer taken before they fall is answered SLVERR. An AXI reset lowers them
at once, so reset the AXI master with ``axi_rst_n``.

Port budgets
~~~~~~~~~~~~

Input and output delays are 530 ps on the engine work, request and offset
links, 430 ps on the primitive input and 750 ps on AXI4-Lite (against
``axi_clk``), counted from the mean clock arrival at the block's port
registers. Every data port is registered at the block boundary. The speed
grade keeps the same budgets in picoseconds against its shorter periods.

Hold margin
~~~~~~~~~~~

Sign-off reads 6.9 ps of hold slack inside the block at FF (29.6 ps at SS),
in both modes, on the base revision, and 7.0 ps (29.4 ps at SS) on the
run-retirement revision (runs 11 and 12). The Liberty views hide these paths. In flat timing at a top
level, hold inside a block has read 4 to 6 ps worse than in the block alone,
which would leave 0.9 ps. The chip must therefore time the block's clocks
with the block's own 8 ps of hold uncertainty and 5% derates, add no other
hold penalty at the block's clock ports, and time hold at FF flat, with the
block's netlist, SPEF and SDC, before it signs off. When you time the paths
between the chip and the block against the views, keep at least 6 ps of hold
slack on them, so that the flat run still passes. The same rules apply to
the speed grade.

Power
-----

The supply is fed on M9 from the chip's bump map above the block. The block
is signed off for static IR drop at 2% per rail, with 3 mW per SRAM macro on
top of the macro view's leakage, at the sustained workload and TT. The speed
grade is held to the same 2% with 3.6 mW per macro, the specified 3 mW
scaled with its clock, on the base's grid and under the same bump map. The
chip must place a VDD and a VSS pad at each position below, or feed both rails
at least as densely, because the M9 straps between the pads are the only
path to the block's grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Pad
     - 12 um square on M9, at least 2 um from any other pad
   * - Rows
     - VDD and VSS alternate, 16.2 um apart, and 14.04 um apart over the
       east band (x from 119.5 um, below the notch)
   * - Pitch per rail
     - 21.6 um in x and 32.4 um in y, and 28.08 um in y over the east band
   * - Place in a row
     - midway between two M9 straps of the pad's net, over a strap of the
       other net
   * - Edge pads
     - a VDD pad on the east edge of each east-band VDD row and one beside
       the notch, where no row pad reaches a strap

The pad centres are given from the die's lower-left corner (die 199.152 um
by 99.900 um). There are 27 VDD and 24 VSS pads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Row y (um)
     - Pad x (um)
   * - VDD
     - 9.45, 41.85
     - 8.1, 29.7, 51.3, 72.9, 94.5, 116.1
   * - VDD
     - 74.25
     - 8.1, 29.7, 51.3, 72.9, 94.5, 116.1, 132.3
   * - VSS
     - 25.65, 58.05, 90.45
     - 13.5, 35.1, 56.7, 78.3, 99.9, 121.5
   * - VDD, east band
     - 8.91, 36.99
     - 137.7, 159.3, 180.9, 195.072
   * - VSS, east band
     - 22.95, 51.03
     - 143.1, 164.7, 186.3

With this map the block reaches the drops below in sign-off run 8 (the
whole sign-off run after the bump map change, at 41.4 mW). Each pad is
modelled as seven feed points along every strap of its net under it, which
covers the strap under the whole pad. The figures are those of the base.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
   * - VDD
     - 1.60% (11.2 mV)
     - clock buffer of the slice 5 FIFO macro, (140.6, 47.3) um
   * - VSS
     - 1.11% (7.77 mV)
     - clock buffer of order table bank 0, (88.0, 97.2) um

The worst points are cells on the M1 and M2 rails in the macro channels,
fed from one side. By region of the floorplan the worst drop is as
follows.

.. list-table::
   :header-rows: 1

   * - Region
     - VDD (mV)
     - VSS (mV)
   * - slices 0 to 3 (west band)
     - 10.4
     - 6.1
   * - slices 4 and 7 (east band, no macros)
     - 3.8
     - 3.1
   * - slices 5 and 6 (east band, four macros)
     - 11.2
     - 6.7
   * - north (intake, spines, master, table)
     - 10.2
     - 7.8
   * - centre (counter unit)
     - 3.2
     - 1.9
   * - south (registers)
     - 1.7
     - 2.9
   * - outside the regions (macro channels and spines)
     - 10.4
     - 3.9

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` with
``scan_en`` high, at 100 MHz on both clocks. Chains are balanced within a
clock domain and never mix clocks. The scan flops have an inverting output,
so a chain may invert.

The RTL and the synthesized netlist have no chains and tie every
``scan_out`` bit to 0 in both modes. The scan stitch after placement drives
``scan_out[i]`` from the last flop of chain i, so in the laid-out netlist
and the hand-off views each bit follows that flop in functional use and
carries no function there. A chip simulation on the RTL reads 0 where one
on the netlist reads the chain's last flop; nothing should depend on
``scan_out`` with ``scan_en`` low. ``make check-scan-tie`` holds every
level's RTL to the tie in both modes, in CI.

Compact derivative
------------------

``primdist-compact`` is a fifth level beside the base, the run-retirement
revision, the speed grade and the grade's revision 3. It is meant for a
chip on the base's 30 Gb/s memory that has no command processor tile beside
the distributor, and fills a plain rectangle instead of the base's L. Its
function is that of the grade's revision 2 (run retirement with the driver
controls) at the base's clocks, 937.5 MHz on ``core_clk`` and 468.75 MHz on
``axi_clk``. The port names, modes, port budgets and uncertainties are the
base's, and the rules of the sections Clocks, Resets, Port budgets, Hold
margin and Scan above apply to it. Its clock tree is its own, so take its
insertion delays from its own views, which the section Views lists with
their checksums. Its folder also holds the spare list
(``primdist.spares.txt``) and the bump map (``primdist.bumps.toml``).

The derivative cannot take the place of the base or the grade in their
tile, because its outline, pin places and bump map differ.

Outline
~~~~~~~

The block is a rectangle 149.040 um wide and 98.820 um tall, with its
origin at the lower-left corner and no notch. The core is inset by 1.08 um
on every side. The floorplan page derives the size (section Compact
derivative).

Pins
~~~~

The pin order view of the derivative's hand-off is its pin order file,
``flow/primdist-compact/pins.txt``. It lists each edge's groups in order,
with the share of the edge that each takes. West and east pins alternate
between M4 and M6, north and south pins between M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - engines 0 (north) to 3 (south), one quarter of the edge each
   * - east, the whole edge
     - engines 4 (south) to 7 (north), one quarter of the edge each
   * - north
     - ``pa_valid``, ``pa_desc``, ``pa_ready``, from 0.30 W to 0.60 W
   * - south
     - AXI4-Lite, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
       and scan, from 0.30 W to 0.72 W

Bump map
~~~~~~~~

The block takes its supply on M9 from the chip's bump map above it, on the
base's grid. The chip must place a VDD and a VSS pad at each position below,
or feed both rails at least as densely, because the M9 straps between the
pads are the only path to the block's grid. About 4.8 W/mm2 is expected
over the two slice bands, so the map is held to the three rules below over
the whole core.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Pad
     - 12 um square on M9, at least 2 um from any other pad
   * - Place in a row
     - midway between two M9 straps of the pad's net, over a strap of the
       other net, 21.6 um apart in x, so that every M9 strap of the row's
       net has a pad over it
   * - Rows
     - VDD and VSS alternate, 14.0 um apart over the whole core (28.0 um
       per net). The rows of each net stand at most 28 um apart over both
       slice bands.
   * - Macros
     - every macro has a pad row of each net over it

The pad centres below are given from the block's lower-left corner. There
are 28 VDD and 21 VSS pads. The pads at x = 143.1 um reach 0.06 um past the
block's east edge.

.. list-table::
   :header-rows: 1

   * - Rail
     - Row y (um)
     - Pad x (um)
   * - VDD
     - 7.41, 35.41, 63.41, 91.41
     - 8.1, 29.7, 51.3, 72.9, 94.5, 116.1, 137.7
   * - VSS
     - 21.41, 49.41, 77.41
     - 13.5, 35.1, 56.7, 78.3, 99.9, 121.5, 143.1

The positions are those of the derivative's first floorplan run. The
floorplan stage generates the map, and sign-off reads it from the committed
copy ``signoff/primdist-compact.power.toml``, which it holds equal to the
built one. With this map sign-off reads a static drop of 1.66% on VDD and
1.36% on VSS at TT (run 31).

Revision and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` bits 15:8 read revision 2, as on the grade, from the kept tie pairs,
and ``CONTROL.RUN_RETIRE_OFF`` is 0 after a core reset, as in the
run-retirement revision of release 1.1. The driver therefore treats the
derivative like that revision and the grade, whose ports and registers
behave the same cycle for cycle, and needs no way to tell them apart.

The derivative carries 32 islands of eleven spare cells, as the grade does,
and its hand-off will hold a spare-cell list in the grade's form, with each
spare's type, island and place. A later change of the derivative in metal
alone takes its cells from that list. Revision 3's masks fit only the
grade's layout, so they cannot be used on the derivative.

Speed grade of the compact derivative
-------------------------------------

``primdist-compact-fast`` is the sixth level. It is meant for the chip of
the compact derivative built with 36 Gb/s GDDR7, and it takes the compact
derivative's slot in that chip. Its function is that of the grade's
revision 2 (run retirement with the driver controls) at the grade's clocks,
1.125 GHz on ``core_clk`` (888.89 ps) and 562.5 MHz on ``axi_clk``
(1777.78 ps). Port names and modes are the base's, and the port budgets,
uncertainty and hold margin are the grade's (sections Clocks, Port budgets
and Hold margin above, and the interface page, section Speed grade of
1.125 GHz). Take its insertion delays from its own views, since its clock
tree is its own.

=========================  ==================================================
Item                       Speed grade of the compact derivative
=========================  ==================================================
Place among the levels     the compact derivative's function and tile at the
                           grade's clocks
Outline                    the compact's rectangle, 149.040 um by 98.820 um,
                           core inset 1.08 um (section Compact derivative)
Pins and their order       the compact's, every pin on the same edge, at the
                           same place and in the same order
                           (``flow/primdist-compact/pins.txt``)
Bump map                   the compact's, pad for pad (section Compact
                           derivative, Bump map)
``ID`` bits 15:8           revision 2, from the kept tie pairs
Spare cells                32 islands of eleven cells by the grade's rule,
                           listed in ``primdist.spares.txt``
Power at the workload      49.36 mW, of which the ten macros take 37.45 mW
                           at 3.6 mW each (run 39, an estimate on the
                           macro's typical-only view)
Static drop                0.70% on VDD and 0.84% on VSS at TT (run 39)
=========================  ==================================================

The level can take the compact derivative's place in its slot without any
change to the chip's floorplan, bumps or pin routes, because ``make
compact-fast-same-tile`` holds the outline, the core, every pin's edge,
rectangle and order, the supply pins and the bump map to the compact's
floorplan. It cannot take the place of the base or the grade. Its grid is
stronger than the compact's inside the block (floorplan page, section Speed
grade of the compact derivative), which the chip does not see.

``make handoff-compact-fast`` builds its views from its ECO layout
(``build/compact-fast/pnr/7_eco``) into ``build/handoff/compact-fast/``:
the GDS, netlist, LEF, Liberty of both modes at SS and FF, SPEF at SS and
FF, the SDC of both modes, the pin order, the bump map and the spare list.

Power recovery of the compact derivative
----------------------------------------

``primdist-compact-lp`` is the seventh level. It is meant for a chip whose
power budget counts the distributor's own cells apart from its memories,
and it takes the slot of the compact derivative and of its speed grade.
Its function and registers are the compact's at the base's clocks, and
``ID`` bits 15:8 read revision 2. Port names, modes, port budgets and
uncertainties are the compact's, and the rules of the sections Clocks,
Resets, Port budgets, Hold margin and Scan above apply to it. Its clock
tree is its own, built from smaller buffers, and its insertion delays are
not the compact's.

=========================  ==================================================
Item                       Power recovery of the compact derivative
=========================  ==================================================
Place among the levels     the compact derivative's function, clocks and
                           tile, with less power in its cells
Outline                    the compact's rectangle, 149.040 um by 98.820 um,
                           core inset 1.08 um (section Compact derivative)
Pins and their order       the compact's, every pin on the same edge, at the
                           same place and in the same order
                           (``flow/primdist-compact/pins.txt``)
Bump map                   the compact's, pad for pad (section Compact
                           derivative, Bump map)
Power at the workload      at most 39.66 mW with 3 mW per macro, of which
                           the cells draw about 8.0 mW. Sign-off read
                           39.40 mW, cells 7.99 mW (run 49, an estimate on
                           the macro's typical-only view)
Hold at FF                 at least +6 ps at every endpoint in sign-off,
                           +11.1 ps in run 49
=========================  ==================================================

``make compact-lp-same-tile`` holds the outline, the core, every pin's edge,
rectangle and order, the supply pins and the bump map to the compact's
floorplan, so the level can take the place of the compact or of its speed
grade without any change to the chip's floorplan, bumps or pin routes. It
cannot take the place of the base or the grade.

The +6 ps of hold at every endpoint is the allowance for flat timing at the
chip (section Hold margin). The layout stages read a gate whose inputs
carry one signal as switching together, which is the faster reading and the
likely one in silicon, and repaired hold on that reading in every stage.
Their last hold pass aimed at +7 ps on it with sign-off's parasitics.

The level adds clock gates on register groups that hold their value at the
workload. Each new gate is an integrated clock gate with its test enable on
``scan_en``, so scan shifts through every register as in the compact. Each
gate of a group with a synchronous reset opens during a core reset, so the
reset values load as in the compact.

Power is signed off at the workload alone. The level's own check compares
an idle interval and the ordered-heavy test ``all_ordered`` with the
compact, with the layout tool's power analysis on sign-off's parasitics,
and fails if either interval rises (``make compact-lp-power-compare``). On
the present layout it reads 1.93 mW less idle and 1.82 mW less in
``all_ordered`` (record Bit synchronizer wrapper, run 84).

``make handoff-compact-lp`` builds its views from its ECO layout
(``build/compact-lp/pnr/8_eco``) into ``build/handoff/compact-lp/``: the
GDS, netlist, LEF, Liberty of both modes at SS and FF, SPEF at SS and FF,
the SDC of both modes, the pin order, the bump map and the spare list. Take
its insertion delays from these views.
