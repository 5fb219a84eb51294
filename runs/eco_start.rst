The base as the start of the run-retirement ECO
===============================================

The run-retirement ECO starts from the routed base of run 8 (layout of
commit 09a7bff, signed off). Its macros, pins, clock tree and grid are
frozen, and at most 2% of its 33,789 instances may move or be resized, so
the new logic must fit beside the hop registers it joins. Before the ECO
script was written, ``make eco-room`` (``flow/primdist/eco_room.tcl``) read
the routed base around the hop registers of each station and of the master.
Each window is centred on the group's ``token_out_valid`` register, 10 um by
10 um for a station and 20 um by 20 um for the master. The full report,
with one line per register, is ``build/eco/pnr/reports/6_final_room.txt``.

.. list-table::
   :header-rows: 1

   * - Group
     - Logic in window
     - Free (fill) area
     - Longest free run
     - Flop places
     - Clock leaves (flops each)
     - Scan chain: positions
   * - station 0
     - 32.0%
     - 51.2 um2
     - 8.32 um
     - 105
     - 1 (33)
     - 12: 366-400, 13: 310
   * - station 1
     - 35.7%
     - 40.1 um2
     - 7.02 um
     - 62
     - 5 (15 to 38)
     - 11: 335-366, 10: 292-304
   * - station 2
     - 35.2%
     - 35.9 um2
     - 5.19 um
     - 43
     - 5 (11 to 38)
     - 7: 316-324, 6: 286-294, 3: 495-507
   * - station 3
     - 25.2%
     - 74.8 um2
     - 10.00 um
     - 159
     - 2 (20, 24)
     - 3: 498-514, 2: 96-100, 0: 209-223
   * - station 4
     - 46.3%
     - 53.7 um2
     - 6.11 um
     - 78
     - 4 (19, 20)
     - 2: 409-433, 0: 352-389
   * - station 5
     - 38.9%
     - 21.7 um2
     - 3.73 um
     - 19
     - 3 (19 to 34)
     - 4: 310-336, 2: 406-414
   * - station 6
     - 53.8%
     - 30.5 um2
     - 5.29 um
     - 25
     - 5 (16 to 20)
     - 8: 114-200
   * - station 7
     - 54.3%
     - 45.1 um2
     - 5.08 um
     - 53
     - 6 (13 to 20)
     - 9: 467-599
   * - master
     - 21.1%
     - 226.4 um2
     - 15.53 um
     - 460
     - 14 (7 to 33)
     - 11: 558-603, 12: 406-601, 14: 351-494

A station needs about 15 gates and one flop (2.33 um2, a flop needing a free
run of 1.35 um), and the master about 80 gates and two flops (11.23 um2).
Every group has that room as fill, the tightest being station 5 with
21.7 um2 and 19 places for a flop. Every leaf that clocks a hop register is
a buffer of the ``core_clk`` tree (BUFx8 or BUFx12f) that drives flops only,
none behind a clock gate, so a new flop can join the leaf of the register
beside it. The hop registers of a station lie on one to three scan chains.

The base therefore needs no blockage or reserved room, and its layout stays
as signed off. New cells take the place of fill beside their anchor
register, and every other cell is locked while they are legalized.
