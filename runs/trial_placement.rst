Trial placement
===============

The synthesized netlist was taken through the floorplan, the scan swap,
timing-driven global placement with region fences, scan stitching and
``repair_design`` (``make place``), and timed at SS with estimated parasitics
in both modes.

Run 3 (depth 4) met the clock with 60 ps to spare. Run 4, at the chosen
depth of 8, missed by 5.7 ps on the intake's column and row masks::

    -5.7 u_intake.head[6]$_DFFE_PP_   u_intake.col_mask[4]$_DFF_P_
    -5.4 u_intake.head[6]$_DFFE_PP_   u_intake.col_mask[0]$_DFF_P_
    -1.8 u_intake.head[54]$_DFFE_PP_  u_intake.row_mask[4]$_DFF_P_

The mask logic subtracted the 10-bit tile indices, compared the span with 7
and rotated a run of ones by the first index. It was rewritten to compare the
8-tile groups of the two indices (equal, or one apart) and to combine two
thermometer codes of the low bits, which gives the same mask for every pair
of tile indices (checked exhaustively, 524,800 pairs) with a shorter path
(commit 3daaa8b). Run 5 then met the clock with 62 ps to spare. Its worst
paths are the request-credit outputs behind the reset synchronizer and the
counter unit's read-modify-write, at 62 to 89 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS func (ps)
     - TNS (ps)
     - Setup WNS shift (ps)
     - Overflow edges
   * - 4 (before)
     - -5.7
     - -15.5
     - +423.4
     - 840
   * - 5 (after)
     - +62.0
     - 0
     - +420.6
     - 1,310

Hold is -5.4 ps at SS before any repair, which the clock-tree stage will
repair. The global route estimate shows more edges over capacity after the
change (1,310 against 840) with the same settings. The hot spots are the
east pin edge and the channels beside the macro columns, and they have not
been routed yet. Nothing was run at the FF corner.
