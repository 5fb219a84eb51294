Spare cells in the grade and revision 3 in metal
=================================================

Run 25: the grade with spare cells
----------------------------------

The grade's RTL now reads ``ID`` bits 15:8 from eight kept tie pairs, and
its floorplan and placement add 32 spare islands of eleven cells (floorplan
page, section Spare cells). The flow ran from synthesis to GDS on eight
threads in about six minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - placement (ideal clocks)
     - -47.1
     - +8.9
     - the three AXI readies, from the core reset synchronizer
   * - clock tree
     - -27.4
     - +25.5 / +8.3
     -
   * - global routes, after repair
     - -9.9
     - +19.1 / +7.9
     - 65 gcell edges over the adjusted capacity, 0 router violations
   * - timing ECO, extracted
     - +3.9
     - +7.5 / +3.2
     - 1,081 cells added or changed; shift mode -0.4 / -0.6 in the flow's
       report

The placement read the readies 34 ps worse than release 1.2's trial did,
because an ``AND3x1`` and an extra buffer stood between the synchronizer
and the ready outputs. The clock tree stage's repair and the synchronizer's
early clock closed them as before, so nothing was changed for it.

The spare check (``make fast-spares``) found all 352 spares in the places
that the placement stage recorded, every gate and flop input on its
island's tie, no spare output loaded, the 32 spare flops on ungated
``core_clk`` leaves and in the chains, and revision 2 in the tie pairs. Its
self-test failed on a moved spare, a spare output on a logic input, a spare
flop out of its chain and a revision bit read from the other tie, as it
must. Hold buffers stand on two spare chain links (before
``spare_00_flop_0`` and after ``spare_20_flop_0``), which the check allows.

``signoff run signoff/primdist-fast.toml`` passed every check but record,
in which only the wire length had moved (303,416 um against 311,790 um).
The run with ``--record`` then gave SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1257 s
    SIGNOFF PASS primdist-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 21)
     - With spares (run 25)
   * - setup slack at SS
     - +35.3 ps
     - +35.5 ps
   * - hold slack at FF
     - +7.8 ps
     - +8.9 ps
   * - power
     - 49.49 mW
     - 49.31 mW
   * - static drop, VDD / VSS
     - 1.82% / 1.40%
     - 1.83% / 1.29%
   * - port skew
     - -
     - 42.8 ps (limit 44.4 ps)
   * - cells at synthesis / placed
     - 26,137 / 34,414
     - 26,035 / 34,571
   * - starting utilization, scan flops and spares in
     - 45.93%
     - 46.16%
   * - SLVT share of the final layout
     - 4.2%
     - 3.7%
   * - spares
     - none
     - 352 cells, 1.02% of the placed cells and 0.73% of their area

Flow and sign-off on the ready outputs
--------------------------------------

The flow's report reads the three ready outputs about 31 ps worse at SS
than sign-off on the same layout (``s_axi_arready`` +3.9 ps against +35.5 ps
on run 25's layout). Reading the constraints after extraction, so that the
reference register is picked on the same wires as in sign-off, moved them
by 0.7 ps on release 1.2's layout (+3.2 to +2.5 ps). Both pick registers of
equal arrival (``u_regs.w_data[19]`` in sign-off), and the data paths agree
within 1.3 ps. The difference is in the reference register's arrival: at SS
its clock reaches it between 227.4 ps (early) and 260.1 ps (late). The
flow's timer counts an output's budget from the early arrival for setup and
from the late one for hold, while sign-off counts it from the late arrival
for setup and the early one for hold, which is 32.6 ps better at SS and
about 17 ps better at FF. An SDC that names fixed delays in place of the
reference register would time alike in both, but needs one delay per
corner, and the flow's repair sessions carry SS and FF together, so that
the SS hold of every input would read about 87 ps worse. This stays open:
the flow over-repairs the ports by the reference register's spread, and
sign-off is the figure that counts.

Run 26: revision 3 in metal
---------------------------

``make fast-eco-layout`` writes the connection edits from the grade's final
netlist (``flow/primdist-fast-eco/edits.py``), routes the changed nets
alone and splices them into a copy of the grade's DEF
(``metal_route.tcl``, ``splice_def.py``). The router took 3.7 s, and the
splice found every line outside the changed nets equal to the grade's.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Wire (um)
     - Layers
   * - ``_12087_`` (ID bit 8)
     - read from ``g_bit[0].u_high`` in place of ``u_low``
     - 0.05
     - M1, M2
   * - ``_25844_``
     - the high tie's former open net, now empty
     - 0
     - -
   * - ``_25371_`` (next state of ``RUN_RETIRE_OFF``)
     - to the inverter ``spare_07_inv_0`` in place of the flop
     - 9.58
     - M1 to M4
   * - ``revision3_next_inverted``
     - inverter to ``spare_07_nand2_0``
     - 1.42
     - M1 to M4
   * - ``net7865`` (reset tree, asserted low)
     - also to ``spare_07_nand2_0``, from the inverter ``rebuffer7864``
       3.8 um from the flop
     - 14.08
     - M1 to M4
   * - ``revision3_next_with_reset``
     - NAND2 to the flop's data input
     - 8.37
     - M1 to M4
   * - ``spare_07_tie_low``
     - loses the three inputs that the change used
     - 3.76
     - M1 to M4

The flop now loads ``rst_n NAND !next``, which is ``next`` with a reset
value of 1, since ``next`` already holds ``!rst`` from synthesis. The mask
list (``make fast-eco-masks``, 2.7 minutes) read M2, M3, M4, V1, V2 and V3
as changed and no other layer. The spare check on revision 3 found the two
used spares in place, the other 350 still usable, and revision 3 in the tie
pairs.
