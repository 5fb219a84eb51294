Integration notes
=================

``primdist`` is delivered as one hardened block with its own GDS, LEF
abstract, Liberty views for the slow and fast corners, netlist, SPEF and SDC.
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

Clocks and resets
-----------------

``core_clk`` (937.5 MHz) and ``axi_clk`` (468.75 MHz) must come from one
generator, edge-aligned, with every second ``core_clk`` edge on an
``axi_clk`` edge. The block times paths between them as synchronous. The
resets may be asserted at any time. Hold each low for its minimum time
(``core_rst_n`` 4 ``core_clk`` cycles, ``axi_rst_n`` 2 ``axi_clk`` cycles).

The engines' link state must be reset with ``core_rst_n``. An engine may
leave reset up to 8 ``core_clk`` cycles before or after the block, and it
must wait 16 cycles after its own release before it sends its first work
credit.

Port budgets
------------

Input and output delays are 530 ps on the engine work, request and offset
links, 430 ps on the primitive input and 750 ps on AXI4-Lite (against
``axi_clk``), counted from the mean clock arrival at the block's port
registers. Every data port is registered at the block boundary.

Power
-----

The supply is fed on M9 from the chip's bump map above the block. Static IR
drop is signed off at 2% per rail with 3 mW per SRAM macro, with the bumps of
each rail at most 40 um apart and closer over the east band.

The drop is signed off with the following assumed bump map, at 1.60% on
VDD and 1.11% on VSS.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pad
     - 12 um square on M9, at least 2 um from any other pad
   * - Rows
     - VDD and VSS alternate, 16.2 um apart; 14.04 um apart over the east
       band (x from 0.6 W, below the notch)
   * - Pitch per rail
     - 21.6 um in x and 32.4 um in y; 21.6 um in x and 28.08 um in y over
       the east band
   * - Place in a row
     - midway between two M9 straps of the pad's net, over a strap of the
       other net

The positions used by sign-off are given in the floorplan page.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` with
``scan_en`` high, at 100 MHz on both clocks. Chains are balanced within a
clock domain and never mix clocks. The scan flops have an inverting output,
so a chain may invert.
