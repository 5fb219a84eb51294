First routed layout and sign-off run
====================================

The placed design of commit 523f4a8 (``ORQ_DEPTH`` = 8) was taken through the
clock trees, hold repair, routing on M1 to M7, fill and GDS with ``make
final``, and signed off with ``signoff run signoff/primdist.toml``. The
verdict was SIGNOFF FAIL, with 27 checks passed and three failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": pa_desc[112], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.5831 % (at most 2), 46.1 mV at g_slice[3].u_slice.u_fifo.u_ram.u_macro (27.778, 19.104)
            fail drop/VSS: 9.9189 % (at most 2), 69.4 mV at g_slice[0].u_slice.u_fifo.u_ram.u_macro (49.378, 81.36)
    ERROR record       run: runs/signoff.csv has no row for primdist: run once with --record, and commit it

Routing
-------

The first detailed routes stopped at about 1,200 violations on M4 at the
macro pin edges. Macros stood on the row grid only, which left their M4 pins
between tracks, so six of the ten had no access point. On R0 macros an M5
track crossed every pin, and its vias broke spacing to the macro's M4 supply
stripes. Macros now stand on a 2.16 um grid (rows and M4 tracks together),
and R0 macros one site further west. The detailed route then converged to 0
violations in under a minute. Sign-off's electrical check failed on 120
ports without a buffer, so placement now buffers every port.

Clocks
------

A placed trunk with every gated net as its own root left the gated trees
unbalanced against each other (210 ps of spread at core_clk registers with
derates, 183 ps after ``repair_clock_tree``). The tree builder with its skew
bounded to 30 ps and all 142 gated nets below it gave 61.7 ps. The plan's
trunk is therefore not built, and this stays open. ``axi_clk`` is balanced to
the mean insertion of ``core_clk``, which took func setup after the tree from
+13 ps to +60 ps.

.. list-table:: Clock insertion after routing (flow report)
   :header-rows: 1

   * - Clock
     - Mean insertion SS / FF (ps)
     - Spread with derates SS / FF (ps)
   * - ``core_clk``
     - 219.8 / 131.9
     - 61.7 / 39.0
   * - ``axi_clk``
     - 232.7 / 137.7
     - 32.3 / 18.6

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / shift SS
     - +80.9 ps / +444.2 ps
   * - hold slack, worst (func FF)
     - +6.9 ps
   * - clock skew, port skew, clock slew at TT
     - 18.7 ps, 10.6 ps (limit 53.3), 26.6 ps (limit 60)
   * - power on the workload at TT
     - 41.43 mW, of which 31.43 mW in the ten macros
   * - cells placed, synthesized
     - 33,789, 26,126
   * - die, utilization
     - 199.15 x 99.90 um, 43.5% (sign-off's count)
   * - router violations, DRC, LVS
     - 0, 0 (35,796 markers of rules that stock blocks also break), pass
   * - SLVT share of the final netlist
     - 0.8% (``flow/vt_share.py``)

The macro view without clock-pin energy still carries leakage, so each macro
counts about 3.14 mW rather than exactly the specified 3 mW, which is on the
safe side for the drop.

Fixes that followed
-------------------

- structure: the 26 inputs are the reserved descriptor bits 127:112, the
  AXI protection types and the address bits below the word, which the
  interface defines as ignored. They are listed under ``[[allow]]`` with
  that reason, and the check passed on the same layout.
- ir: the VSS rail was fed at 18 points against 32 for VDD, one point per
  bump, through 0.36 um M8 straps, and both rails drop most at the west
  macros. The grid and bump map are reworked in the next run.
- record: the next whole run is made with ``--record``.
