Closure of the 1.125 GHz grade
==============================

The grade ``primdist-fast`` takes the run-retirement revision of release
1.1 from RTL to GDS at 888.89 ps. Figures in the tables are setup slack at
SS with 5% OCV and 32 ps uncertainty: from the grade's flow reports
(``runs/path_groups.tcl`` on the stage database, extracted wires after
routing) unless a row names sign-off.

Trial of the revision's RTL
---------------------------

The revision's RTL was synthesized unchanged at 888.89 ps (26,228 cells)
and laid out in the base's outline with the base's flow (run 19). Its
starting utilization after the scan swap was 45.3% before taps. Placed, it
missed by 12.7 ps on three endpoints only, the AXI readies. After the clock
tree and routing the readies missed by 35.3 ps and every other endpoint had
at least 15.7 ps.

The groups of the specification's table, measured on the 1.1 layout, did
not fail here. That layout had been synthesized and repaired for
1066.67 ps, and synthesis at the grade's clock sized the same logic for
888.89 ps. The worst path of each group on the routed trial, with the
number of endpoints under 100 ps (``fast_groups_trial_route.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 layout at 888.89 ps (specification)
     - Trial, routed
     - Endpoints under 100 ps
     - Worst path of the trial
   * - counter unit
     - -69.7
     - +82.1
     - 136
     - captured index to a counter
   * - intake
     - -97.6
     - +16.6
     - 147
     - ``pa_valid`` to the skid registers
   * - slices
     - -71.5
     - +32.1
     - 217
     - ``e5_rq_valid`` to its request register (not the 3-to-4 hop)
   * - ring master
     - -88.8
     - over +100
     - 0
     -
   * - register block
     - -94.3
     - +62.1
     - 11
     - read word to the core-side read data
   * - ``s_axi_*ready``
     - -66.0
     - -35.3
     - 3
     - core reset synchronizer to ``s_axi_arready``
   * - ``eN_rq_credit``
     - -42.0
     - +28.1
     - 8
     - core reset synchronizer to ``e5_rq_credit``

Fixes
-----

The readies were the only failure. Their path is one core period less the
750 ps budget and the 32 ps uncertainty, about 107 ps, for the
synchronizer's clock-to-output (55 ps, from an x1 flop), a buffer, the
gate and the port buffer (110 ps together), and its clock launched 8 ps
after the AXI registers' mean arrival.

Three attempts were made on the readies.

1. The synchronizer was clocked ahead of the mean through a buffer chosen
   by size and source in the clock tree stage, inside the port registers'
   window. At a lead of 19 ps the readies read -10.6 ps, and at 36 ps
   +5.4 ps with hold at FF at -0.8 ps on the same ports.
2. The ready gates were moved beside the synchronizer and driven straight
   from its output in the ECO stage. The x1 flop then drove 7.6 fF and took
   89 ps, so the readies read -19.9 ps. This was taken out.
3. The setup and the hold that failed were both on the synchronizer's
   clocked fall, which only its asynchronous clear can cause. That arc is
   declared false toward the three readies, with an assertion in the
   synchronizer that the bench runs. The release arc then read +3.1 ps setup
   and +4.3 ps hold, with the synchronizer's clock trimmed between the two
   on the routed layout.

Sign-off read the readies at +35.4 ps setup (SS) and +23.4 ps hold (FF),
where the flow's report read +3.1 ps and +4.3 ps on the same layout. Sign-off
counted the readies' budget from the AXI registers' mean, 21.7 ps after the
core registers' mean, while the flow's report counted it from an AXI
register that its clock reached early. The cause of that difference was not
traced further.

The intake's skid registers now load their free slot whether or not a
descriptor arrives, so ``pa_valid`` reaches only the count and ready flops.
On a later placement the counter unit fell to +25.1 ps, so its index is
decoded one-hot ahead of the capture register, as planned. The slices'
pair-release pop, the master's next-sole-owner mark and the register
block's read decode were left as they are, since each group meets with
more than 30 ps on every layout of the grade.

After the fixes, on the grade's final layout (``fast_groups_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Trial, routed
     - Final layout, flow report
     - Endpoints under 60 ps
   * - counter unit
     - +82.1
     - over +60
     - 0
   * - intake
     - +16.6
     - +30.2 (unretired count)
     - 3
   * - slices
     - +32.1
     - +58.1
     - 2
   * - ring master
     - over +100
     - over +60
     - 0
   * - register block
     - +62.1
     - +56.3
     - 2
   * - ``s_axi_*ready``
     - -35.3
     - +3.1 (sign-off +35.4)
     - 3
   * - ``eN_rq_credit``
     - +28.1
     - over +60
     - 0

Sign-off
--------

The first whole sign-off run of the grade (run 20, on the layout of commit
1d9dcef) passed every check but ``record``, which had no row for the grade
yet. The run with ``--record`` (run 21) wrote the rows.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   output_setup/func/SS 0.035441 ns, u_core_reset.stage_second$_DFF_PN0_/QN to s_axi_arready
   setup/func/SS 0.035349 ns, u_intake.unretired[5]$_SDFF_PP0_/QN to u_intake.unretired[8]$_SDFF_PP0_/D
   hold/func/FF 0.007787 ns, s_axi_wstrb[3] to u_regs.w_strobe[3]$_DFFE_PP_/D
   port_skew/func/SS/core_clk 0.030204 ns (at most 0.044444), u_core_reset.stage_second$_DFF_PN0_/CLK at 0.1914, mean 0.2216
   drop/VDD 1.8184 % (at most 2), 12.7 mV at macro_clock_buffer4595 (43.362, 59.67)
   drop/VSS 1.4027 % (at most 2), 9.82 mV at macro_clock_buffer4602 (88.02, 97.2)

Mutants caught 29 of 30 and 20 of 20 in control logic. The survivor is the
base's (``release_pipe_valid`` stuck at 1 in the clock-gate enable of
``release_middle_load``, slice 7), and no drawn mutant fell in the grade's
new logic. Lines and branches are covered 100% (492 and 191).

Drop
----

With 3.6 mW per macro, sign-off read 1.82% on VDD and 1.40% on VSS (base:
1.60% and 1.11% at 3 mW), so the base's grid and bump map were kept. The
worst points lie at the clock buffers of the west macros and over the
table macros (``doc/images/fast_drop.png``, made by ``make fast-drop-map``
from run 20's pin voltages, VDD on the left and VSS on the right, red at 2%).
The final stage's own estimate read 2.67% and 2.00% at the timer's default
activity, which overstates the workload's switching as it did on the base
(record Closure findings on the signed-off base layout).

Not checked here
----------------

The slack of the groups below 60 ps was not re-read at sign-off group by
group; sign-off's worst setup path over all groups is +35.3 ps.
