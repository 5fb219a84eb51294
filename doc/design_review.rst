Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case, and the plan was fixed before
the RTL was written. The
last column names the test or run that covers the case and whether it has
run. A second reading of the plan added the case marked S1, a review of the
first routed and signed-off base added the cases marked F, a reading of
the run-retirement revision's plan added the cases marked E, a reading
of the driver controls of release 1.1 added the cases marked D, and a
reading of the plan of the 1.125 GHz speed grade of release 1.2 added the
cases marked G.
A reading of the plan of the compact derivative added the cases marked J,
and a reading of the plan of its speed grade the cases marked K. The cases
marked L, from a reading of the plan of its power recovery, are in the
section Review of the power recovery of the compact derivative below, and
the cases marked M, three faults of the register slave shared by every
level, in the section Register-slave faults of every level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The master replaced any empty or idle slot, so an idle slot loaded
       entry k a second time. With k owned by engines 2 and 5, each copy
       cleared one bit, k never retired and the intake stopped at 256.
     - deadlock
     - Exactly one token, injected once after reset. The master reloads
       only the slot that returns in its own phase, and writes the other
       slots invalid.
     - pipeline and message models with the faulty rule planted
       (counterexample found, correct rule passes); RTL assertions: at most
       one valid ring slot, at most one release per cycle, master input
       valid only in its phase (hold in every bench run)
   * - R2
     - Revision with run retirement: the token (k, mask {3}, next-sole-owner
       set) reaches station 3 with only k queued. Station 3 releases k
       alone, the master retires k and k+1, and request k+1 heads queue 3
       with a tag the token never carries again.
     - deadlock
     - A station that releases the head alone clears the bit. The master
       advances by two only when the bit comes back set.
     - both models with the faulty rule planted (counterexample found);
       the revision's testbench test ``eco_hold_second``, with the owner
       stalled (pass; since release 1.1 one test of the run
       ``eco_hold_second,eco_stray_second,control_midstream``)
   * - R3
     - ``pa_ready`` stayed high at the first edge of reset and a descriptor
       was lost. Request credits held by the engine before a reset matched
       new tags after it. Work credits restarted at 8 while the engine held
       items.
     - deadlock, wrong offset
     - Ready and credit outputs are ANDed with the synchronized reset.
       Credits are granted as pulses after reset, never assumed. The
       engines' link state is reset with ``core_rst_n``.
     - testbench runs ``reset_core`` and ``reset_both``: each reset in
       mid-traffic at its minimum length with a transfer in the first cycle
       after; the bench's check that no port takes a transfer in reset
       (pass)
   * - R4
     - With the core domain in reset, an AXI write to ``ENABLE`` completed
       OKAY and was lost. A transfer phase taken from a core flop inverted
       after half of the resets.
     - wrong result
     - AXI readies are also low while the core domain is in reset. The
       phase comes from a toggle flop on ``axi_clk`` that neither reset
       disturbs. A transfer whose core step falls in a core reset answers
       SLVERR.
     - testbench runs ``reset_core``, ``reset_axi`` and ``reset_both``, with
       the core reset released on both parities of the ``axi_clk`` phase
       (pass)
   * - R5
     - A register write and a release on counter 3 in one cycle gave
       0x1010, 0x1000 or 0x110.
     - wrong result
     - One update port. The write is applied first and the release acts on
       it: counter 0x1010, offset 0x1000. Against releases in the pipes the
       order is free unless software waits for ``ORDERED_IDLE``.
     - the collision case at the end of testbench run ``registers``,
       checked against the reference model (pass: counter 0x1010, offset
       0x1000)
   * - R6
     - An all-ordered stream retires one primitive per 9-cycle rotation, so
       the table fills after about 288 cycles and the intake stalls.
     - target
     - None in the design: the bound follows from one token with one
       sequence and a 256-entry table. The specification states it, and the
       sustained workload uses 1 ordered primitive in 10.
     - testbench runs ``workload`` (``FIGURE broadcast_rate_pct`` 100) and
       ``all_ordered`` (stall at the table limit, nothing lost or
       reordered; pass)
   * - R7
     - At a 50 um bump pitch the block's 2.7 W/mm2 (4 to 5 W/mm2 over the
       east band) drops 2.4% overall and 3 to 4% in the east, and the
       macro's view counts its clock-pin energy on top of the specified
       3 mW.
     - target
     - Bumps at most 40 um apart per rail and closer over the east band,
       wide M8/M9 straps, and a run-time copy of the macro view without its
       clock-pin energy.
     - sign-off ``ir`` check at the sustained workload, run 8 (whole
       sign-off run after the bump map change): 1.60% (11.2 mV) on VDD and
       1.11% (7.77 mV) on VSS, both at macro clock buffers in the macro
       channels (pass)
   * - R8
     - The die sized before the scan swap lands at 49.4% instead of 46%,
       and about five hold buffers per macro input were not budgeted.
     - target
     - The die is sized from the area after the scan swap. ``wmask_in`` is
       tied high. Hold buffers are budgeted in the macro channels and the
       instance count.
     - floorplan target script (45.8% after the swap at the trial
       placement); runs table (cells at synthesis and after placement)
   * - R9
     - About 100 clock gates below a hand-built trunk are not balanced, which
       puts port registers outside the 30 ps window and eats the 8 ps hold
       margin.
     - risk
     - Every gated net is listed to the tree builder, port registers sit on
       ungated leaves, and the spread is checked after the tree.
     - sign-off ``clocks`` check, run 8: port registers of ``core_clk``
       within 10.6 ps of their mean at SS and 8.2 ps at FF, 0 of 1,472
       outside the limit, ``axi_clk`` within 0.6 ps (pass). Tree report
       ``6_final_clocks.txt``: all ``core_clk`` sinks spread over 61.7 ps
       at SS and 39.0 ps at FF. Worst hold 6.9 ps at FF (pass)
   * - R10
     - A core tree of about 280 ps against an AXI tree of about 90 ps costs
       about 200 ps of setup on core-to-AXI paths and about -70 ps of hold at
       FF on about 55 AXI-to-core endpoints.
     - risk
     - The ``axi_clk`` tree is balanced to the mean insertion delay of
       ``core_clk``, and the skew between them is reported at both corners.
     - run 8 and a timing session on its parasitics: mean insertion
       219.1 ps (``core_clk``) and 232.1 ps (``axi_clk``) at SS, 131.8 ps
       and 137.4 ps at FF, so ``axi_clk`` is 13.0 ps late at SS and 5.6 ps
       at FF. Worst core-to-AXI slack: setup +130.8 ps (SS) and +191.7 ps
       (FF), hold +59.2 ps (SS) and +21.5 ps (FF). Worst AXI-to-core slack:
       setup +111.3 ps and +586.1 ps, hold +85.3 ps and +31.5 ps (pass)
   * - S1
     - Both sides grant credits as pulses as soon as their own reset ends.
       If engine 5's link leaves reset eight cycles after the block, the
       slice's four request credits are lost and the first ordered primitive
       that engine 5 owns never retires. A testbench that releases both
       sides together passes.
     - deadlock
     - The specification bounds the release skew between the block and an
       engine at 8 cycles, and each side waits 16 cycles after its own
       release before its first credit pulse.
     - testbench reset runs with the engines released up to 8 cycles before
       and after the block (pass)
   * - F1
     - The flow's own drop estimate read 2.14% on VDD where sign-off read
       1.60% on the same layout, and the cause was not known.
     - risk
     - A comparison on the one database, one factor at a time. Both use
       seven source points along each strap under a 12 um pad, which gives
       the same drop as one 12 um source. The activity was the cause: the
       flow's default draws 52.0 mW against 41.4 mW on the workload, and
       with the workload's activity the flow reads 1.89%. The last 2 mV sit
       on the M1/M2 rails beside the worst cells. No grid change is needed.
     - record Closure findings on the signed-off base layout; sign-off
       ``ir`` (1.60% VDD, 1.11% VSS, pass)
   * - F2
     - The rows R7, R9 and R10 still said "not run yet" after the routed
       design was signed off.
     - coverage
     - The measured drop, port-register spread, insertion of both clocks
       and crossing slacks are entered above.
     - rows R7, R9 and R10
   * - F3
     - The run records showed no timing paths.
     - coverage
     - Excerpts of sign-off's worst setup paths (func, SS) and hold paths
       (func and shift, FF) by group, with what limits each and what a 10%
       faster clock would change (only ``pa_valid`` to the intake fails,
       by about 16 ps).
     - record Closure findings on the signed-off base layout
   * - F4
     - The testbench did not tell a prefetch window of 3 from one of 4.
     - coverage
     - No port trace of the base can, because the master reads only the
       window's head and a window of 3 still holds entry k when it becomes
       the head. In the revision a pair takes two entries in one visit and
       the next load reads entries 1 and 2, so a window of 3 fails. The
       window stays 4.
     - ``single_owner`` directed case: a window of 2 fails it in the base
       and a window of 3 in the revision (pass at 4)
   * - F5
     - A mutant that holds a clock-gate enable at 1 survived.
     - coverage
     - It changes clock activity only: the gated register already holds
       the value that the open gate loads. Kept as a known survivor of
       sign-off's draw, and proved: in the functional mode, from the first
       clock edge in a core reset on, the middle release register holds
       zero whenever its gate is shut, which is the value the open gate
       would load then (with the gate shut, ``release_pipe_valid`` and
       ``rst`` are 0).
     - record Function checks at the closure of the base and on the
       revision; ``make proof-release-middle`` on the RTL of all seven
       levels and all eight engines, and its self-test, which finds a
       counterexample when ``release_valid`` is left out of the enable
       (run 68)
   * - F6
     - The README picture was a routing blur in which macros, regions and
       pins could not be told apart.
     - coverage
     - The picture shows the placement with macros, region guides and pin
       groups, and pictures of the clock tree and the congestion are made
       beside it.
     - ``make readme-picture``, ``clock-picture``, ``congestion-picture``
   * - F7
     - Sign-off's DRC ran on 40 of the die's 200 windows.
     - coverage
     - Four more draws of windows on the same layout.
     - sign-off ``drc`` with seeds 2 to 5: 108 of the 176 windows outside
       the notch covered together, no violation (pass)
   * - E1
     - Revision with run retirement: engine 3 owns k and k+1 alone and
       queues a request with a tag that the token never carries second
       behind k. Station 3 releases it as k+1 without a tag check, its
       counter is updated and its offset returned, and the master retires
       k and k+1. Engine 3's own request for k+1 then heads queue 3.
     - wrong result
     - The outcome is specified: the second release has no tag check, and
       ``TAG_ERROR`` bit 3 is set when the next token with bit 3 reaches
       station 3 and finds the tag of k+1. With no such token nothing is
       reported. The interface lists it where requests meet.
     - the revision's testbench test ``eco_stray_second`` (pass, sign-off
       runs 12 and 15; in run 15 one test of the run
       ``eco_hold_second,eco_stray_second,control_midstream``); both models with a stray request queued behind a pair (pass), and
       with a station that pairs any two queued requests planted
       (counterexample found)
   * - E2
     - The ``single_owner`` run draws each primitive's one owner at random,
       so consecutive ordered primitives rarely share their owner, pairs
       are rare, and the run cannot show the revision's cut.
     - target
     - The cut is measured on the single-owner ordered stream: one engine
       owns every ordered primitive, every box lies inside that engine's
       tiles, and all engines are enabled. It must give at most 6.0 cycles
       per retired primitive (9.0 in the base, about 4.5 expected).
     - testbench run ``single_owner`` with one owner, printing ``FIGURE
       cycles_per_retired``: 9.0 in the base (sign-off run 11) and 4.5 in
       the revision (sign-off run 12), with the random-owner figure 9.0 and
       7.8 beside it (pass)
   * - E3
     - The revision as first sketched came to about 200 cells and 17 flops
       against about 100 gates and a few flops: a 24-bit load of the
       second window entry, a window shift by two, the bit computed for both
       candidate pairs, about 8 cells in each station, and a pair flag in
       each station beside the 9 ring bits. The advance-by-two select also
       fanned out to about 72 loads behind the hop from station 7.
     - target
     - About 130 cells and 10 flops: the 9 ``next_sole`` ring bits and the
       deferred pop. The second release is derived from the release pipe
       and the station's own ring bit, with no flag per station.
     - the gate patch's report and ``make eco-check``: 104 gates and 10
       flops in the patch, 171 cells in all with the repair buffers, 0 base
       cells moved or resized (record The run-retirement ECO on the routed
       base; pass)
   * - D1
     - A core reset clears ``CONTROL``, so after the driver sets
       ``RUN_RETIRE_OFF`` and recovers a fault with a core reset, run
       retirement is on again. With ordinals 0 and 1 owned by engine 5
       alone and both queued, ``e5_of_valid`` is high in two adjacent
       cycles after the reset, which the base never gives, and the base's
       ``reset_core`` and ``registers`` runs with the bit set differ from
       the base's model.
     - wrong result
     - The interface states that a core reset clears the bit and that the
       driver writes ``CONTROL`` again after every core reset, before any
       ordered work. The bit-set runs write it after every reset, and the
       base's model gets the same write (ignored there, OKAY).
     - the revision's bit-set runs of every base run, the reset runs among
       them, as one run with ``+run_retire_off``, against the base's model:
       no pair and no port difference but the excepted ``ID`` and
       ``CONTROL`` reads (pass, sign-off run 15); with ``CONTROL`` written
       once only, ``registers`` and ``mix`` fail, since the reset runs form
       no pairs after their resets; ``control_midstream`` sees pairs again
       after a core reset (pass)
   * - D2
     - The base's ``registers`` run writes 0xDEAD_BEEF to 0x018 as an
       unmapped address. In the revision bit 0 of that write sets
       ``RUN_RETIRE_OFF``, the following single-owner traffic retires one
       primitive per rotation where the revision's model expects pairs, and
       ``registers`` fails on the revision.
     - wrong result
     - The revision's interface lists 0x018 as ``CONTROL`` and takes it out
       of the ignored addresses. The revision's bench patch takes 0x018 out
       of its unmapped list, and its model follows ``CONTROL``.
     - the revision's ``registers`` run with ``CONTROL`` read, written and
       reset, and ``ID`` reading revision 2 (pass, sign-off run 15)
   * - D3
     - Gating only the reloads leaves a token that is held across rotations
       (k owned by stalled engine 6 alone, with its next-sole-owner bit set)
       carrying its bit for as long as the engine stalls. Thousands of
       cycles after the driver falls back, station 6 still releases k and a
       stray second request together without a tag check.
     - wrong result
     - The master ANDs ``!RUN_RETIRE_OFF`` into the bit that it sends, on
       loads and held tokens alike, so the fallback is complete one
       rotation after the write.
     - the revision's run ``control_midstream`` (held single-owner token
       with a stray request second in its queue, ``TAG_ERROR`` as in the
       base), with the release edges of the interface asserted (pass,
       sign-off run 15; with reload-only gating planted in a copy of the
       RTL, the stray request is released and the run fails); the message model with the bit changing at any
       step (pass) and with reload-only gating planted (counterexample
       found)
   * - D4
     - The run-retirement revision of release 1.0 reads revision 1 and has
       no ``CONTROL``, so a driver cannot tell a part built from it from the
       base, and its write of ``RUN_RETIRE_OFF`` is ignored without an
       error.
     - integration
     - Release 1.1 withdraws the 1.0 revision's views in the integration
       notes, so revision 1 in ``ID`` means the base.
     - no test: a hand-off statement in the integration notes (Revisions)
   * - G1
     - Speed grade: the first plan drove ``s_axi_*ready`` and
       ``eN_rq_credit`` from plain flops. Scan flops
       have no asynchronous clear, so when ``core_rst_n`` or ``axi_rst_n``
       is asserted between edges with the slave idle, the readies stay
       high until the next edge, where the interface has them fall at
       once. The reset runs fail, and an AXI transfer can be taken at the
       next edge during a core reset (case R4 again).
     - wrong result
     - The readies are a register ANDed with the AXI reset and with the
       core reset brought to ``axi_clk`` through a bit synchronizer (cases
       M1 and M3), so they fall at once in an AXI reset and at the second
       ``axi_clk`` edge after a core reset is asserted. The reset synchronizers are placed at
       the AXI pins. ``eN_rq_credit`` stays ANDed with the core reset, since
       the engines' link state is reset with ``core_rst_n``.
     - the locked reset runs ``reset_core``, ``reset_axi`` and
       ``reset_both``, and the bit-set run that repeats them, on the
       grade's RTL (pass); the grade's sign-off on the repaired layout, whose
       ready outputs now start at ``axi_clk`` flops (pass, run 56; record
       Register-slave repair)
   * - G2
     - Speed grade: the first list of failing paths was taken on the
       base's layout, which lacks the revision's gates and flops, so the
       revision's logic was never measured and one endpoint had no row. On
       the revision's layout, 1,131 endpoints fail at 888.89 ps, among
       them 242 in the slices behind the 3-to-4 hop (-71.5 ps), the
       master's next-sole-owner mark (-88.8 ps) and the register block's
       read data (-94.3 ps).
     - target
     - The plan's table is taken from the revision's layout, with a fix
       for each group, and the hops stay one cycle. A trial synthesis and
       placement at 888.89 ps then met in every group but the readies, so
       only the intake and the counter unit were changed. The slices' pop,
       the master's mark and the register block's read decode were left
       as they are.
     - the grade's worst paths by group on the routed trial and on the
       final layout, before and after the fixes (``runs/path_groups.tcl``,
       record Closure of the 1.125 GHz grade)
   * - G3
     - Speed grade: two planned fixes change a port's cycle. A counter
       write bypass ahead of the capture register sees the previous
       cycle's write: counter 3 holds 0x100, a write of 0x1000 meets a
       release of +0x10, and the counter ends at 0x110 with offset 0x100
       instead of 0x1010 and 0x1000. Read data selected a cycle earlier
       return the registers of cycle A-1 for a read taken at edge A, so
       background reads of ``ACCEPTED`` while streaming read one less than
       the model.
     - wrong result
     - Only the release's index decode moves ahead of the capture
       register, and the write bypass still compares the write's index
       with the captured one in the release cycle. The read decode was
       not moved, because the register block meets without it.
     - the locked bench's write-meets-release case (R5) at the end of
       ``registers`` and the background register reads of the reset and
       ``mix`` runs, on the grade's RTL (pass)
   * - G4
     - Speed grade: the outline is the base's, and the floorplan check
       holds starting utilization after the scan swap to 46.0 +/- 0.5% of
       a 16,867 um2 core, where the base stands at 45.74%. That leaves
       about 128 um2 of cell area for a netlist synthesized 20% faster, so
       a growth of 3% fails the check.
     - target
     - The grade's starting utilization is at most 46.5%. Timing is closed
       by restructuring and threshold swaps before upsizing, with the SLVT
       share under 35%, and utilization is read at trial synthesis before
       the fixes are frozen. A conflict between the tile and the
       utilization stays listed, and neither is relaxed.
     - the floorplan target check on the grade
       (``make fast-check-layout``, 45.93%); its SLVT share, checked on the
       netlist at synthesis and on the final layout
       (``make fast-vt-share``, 4.2%)
   * - H1
     - Spare cells and revision 3: the grade's only step on a routed
       database removes fill, repairs timing, legalizes, reroutes every
       touched net and refills, and the router also moves neighbouring
       wires and clock trunks. Revision 3 made that way changes the base
       layers (fill included) and M5 to M9. The reset value of 1 needs a
       branch of the synchronized core reset, and the synchronizer's
       output also drives the AXI readies (+35.4 ps at sign-off), where
       7.6 fF more cost 55 ps in release 1.2 and the clock trim that closed
       them cannot be redone with the tree frozen.
     - high
     - Revision 3 has a layout script of its own
       (``flow/primdist-fast-eco``). It keeps every cell and fill cell,
       routes only the changed nets on M1 to M4 in a session read from the
       grade's DEF with every other net held as special wiring, and splices
       their wires into a copy of the DEF. The reset branch comes from an
       inverter of the reset tree beside the register, never from the
       synchronizer's output net.
     - sign-off ``frozen`` on revision 3 (base layers, clock tree, pins,
       pin order, outline, M5 to M9 and V4 to V8), the mask list from the
       two GDS files, and the readies' slack on revision 3
   * - H2
     - Spare cells and revision 3: the revision's rule applies every
       ``eco/*.patch`` and the grade's every ``fast/*.patch``, so a
       revision 3 patch in either folder makes the run-retirement revision
       or the grade reset the bit to 1 and read revision 3. Their locked
       benches then fail, and releases 1.1 and 1.2 no longer rebuild as
       recorded.
     - high
     - Revision 3's patches stand in ``eco/revision3/``, which neither list
       reads, and only its own rule (``make fast-eco-src``) applies them to
       a copy of the grade's patched sources in ``build/fast-eco/src``.
     - ``make signoff`` rebuilds the base, the revision and the grade with
       their recorded figures beside revision 3
   * - H3
     - Spare cells and revision 3: the locked bench fails on revision 3 by
       design (its model resets the bit to 0 and reads revision 2, and
       ``single_owner`` gives 9.0 against the goal of 6.0). A bench patch
       built from the bit-set run would hold ordered work until ``CONTROL``
       is written, so no ordered primitive would meet the reset value.
     - medium-high
     - Revision 3's bench patch is written from the specification by
       someone other than the author of its RTL and gate patches, and lands
       before the gate patch. Its runs send ordered work and read
       ``CONTROL`` from the first cycle after each core reset with no
       write, against the base's rules of the model, and measure
       ``single_owner`` after a write of 0.
     - revision 3's bench on its RTL and final netlist (sign-off bench and
       gatesim), and the faults that set the reset value back to 0 and the
       revision back to 2, which the bench must catch
   * - H4
     - Spare cells and revision 3: both grade layouts read revision 2, and
       revision 3's metal masks fit only the layout with spares.
     - low
     - Release 1.3 withdraws the grade's views of release 1.2 in the
       integration notes.
     - none (a hand-off statement)
   * - J1
     - Compact derivative: the first plan fixed a die of at most
       14,750 um2 and sized it by the base's method, with H in steps of
       0.54 um and W the aspect times H rounded to 0.432 um. With
       7,790 um2 of cells, macros, spares and taps at 1.5:1, H = 98.82 um
       gives 55.19%, so the method steps on to H = 99.36 um and
       W = 149.04 um, a die of 14,808.6 um2. At 1.75:1 it gives
       14,752.6 um2, and 36 of the 51 aspects from 1.50 to 2.00 land above
       14,750 um2. The plan's own example of 148.5 um by 99.0 um lies on
       neither grid.
     - high
     - H and W are each chosen on their own grid for the smallest die that
       meets 55% within 0.5 points inside the aspect range. The goal is
       14,900 um2, and the sizing stops when the die exceeds it.
     - the floorplan target check on the derivative (``make
       check-targets-compact``) and on its routed layout (``make
       compact-check-final``), and sign-off's ``die_area_um2`` goal
       (``signoff/primdist-compact.toml``): 149.040 um by 98.820 um,
       14,728.1 um2 at 54.70% after the scan swap with spares and taps,
       both checks pass (runs 30 and 31)
   * - J2
     - Compact derivative: the plan allowed no detailed route while global
       routing showed overflow. The base at 46% had 208 gcell edges over
       the adjusted capacity in its route stage's global route, and the
       grade 102 and then 65 (runs 20 and 25), and each routed in detail
       with no violation, so the gate was stricter than any run of this
       design has met. The macros and their halos take a fixed 3,592 um2,
       so the cell density in the rows outside them rises from about 37%
       to about 47%, which is 27% more and not the fifth that the plan
       gave. The plan's fallback of a lower utilization does not fit the
       goal, because 54% needs about 14,960 um2.
     - high
     - Global routing is judged against the base's 208 edges with the same
       layer adjustments and by where its hot spots lie, and the detailed
       router's violations decide. The demand figures are corrected, and
       no utilization fallback is kept. If the route still fails after
       three attempts, the miss stays listed.
     - the route stage's global-route count (``5_route_congestion.rpt``)
       and congestion map (``make compact-congestion-picture``) on the
       derivative beside the base's (record Closure findings on the
       signed-off base layout), and the detailed router's violation count
       (``5_route_drc_check.rpt``): 84 and 87 edges with hot spots over the
       counter unit and at the inner FIFO macros' pin edges, routed with 0
       violations (runs 30 and 31, record The compact derivative in a
       rectangular tile)
   * - J3
     - Compact derivative: bumps "at most 40 um apart per rail" allow a
       map that fails the drop limit. The M9 straps of a net stand 10.8 um
       apart and a pad is 12 um wide, so with 40 um between the pads of a
       row about 1.7 of every 3.7 straps of the row's net have no pad. A
       macro has one strap of each net over it and no M8 strap, so it is
       fed along that strap from its ends alone. Each slice band still
       holds four macros and four slices, in about 16% less area (about
       4.8 W/mm2), which the base's estimate of finding R7 puts at about
       2.4%. The base's first map, at 36 um, read 6.58% on VDD at a macro
       whose strap had no pad.
     - high
     - The base's bump rules carry over. Every M9 strap of a row's net has
       a pad over it, every macro has a pad row of each net over it, and
       the pad rows of each net stand at most 28 um apart over both slice
       bands. With 12 um pads 2 um apart and the two nets' pads 5.4 um
       apart in x, the rows stand 14.0 um apart, 28.0 um per net. The map
       is a stated requirement on the chip (integration notes, section
       Compact derivative).
     - sign-off ``ir`` on the derivative with its committed map
       (``signoff/primdist-compact.power.toml``) and its drop map (``make
       compact-drop-map``): seven rows 14.0 um apart with 28 VDD and 21
       VSS pads, 1.66% on VDD and 1.36% on VSS (run 31)
   * - J4
     - Compact derivative: the grade clocks the core reset synchronizer
       about 33 ps (up to 40 ps) ahead of the registers' mean arrival, and
       sign-off counts it as a port register, 30.2 ps and 42.8 ps from the
       mean in the grade's runs 20 and 25, outside the 30 ps window. At
       1066.67 ps the readies have about 285 ps after the 750 ps port
       budget and the uncertainty. The revision's layout on the base's
       tree read +111.8 ps on them at that clock with no early clock,
       while the early clock costs hold at FF.
     - low
     - The derivative is built without the synchronizer's early clock,
       with the base's window for port registers.
     - sign-off ``clocks`` (port skew of ``core_clk``) and ``slack`` (the
       readies' setup at SS and hold at FF) on the derivative
       (``signoff/primdist-compact.toml``): port skew 9.6 ps, readies
       +161.5 ps at SS and +41.7 ps at FF (run 31)
   * - K1
     - Compact derivative's speed grade: the plan started detailed routing
       only with no overflow. No run of this design had zero gcell edges
       over the adjusted capacity at adjustment 0.25 (base 208, grade 102
       then 65, compact 87), each routed with no violation, and this level
       places denser and adds via stacks in the hot rows, so the gate would
       stop the flow before any routed database.
     - high
     - Global routing is judged against the compact's 87 edges by count and
       by where the hot spots lie, with the via stacks in, and the detailed
       router's violations decide.
     - the route stage's global-route count (``5_route_congestion.txt``) and
       congestion map (``make compact-fast-congestion-picture``) beside the
       compact's, and the router's violation count: 59 edges with the
       compact's hot spots, smaller, and 0 router violations (run 39)
   * - K2
     - Compact derivative's speed grade: the grade's synchronizer lead of
       33 to 40 ps gave 42.8 ps of port skew against sign-off's 44.4 ps (5%
       of the period) and costs hold at FF, where the compact has +7.2 ps,
       while the plan held the level to the compact's 30 ps window.
     - medium
     - The window is sign-off's 44.4 ps in the project's own check too. The
       timing ECO takes the latest synchronizer clock that leaves the
       readies 10 ps of setup at SS and 10 ps of hold at FF, from a tree
       started at 20 ps. The readies' flop with an asynchronous clear was
       not needed.
     - sign-off's port skew, the readies' setup at SS and hold at FF, and
       the locked reset runs (``signoff/primdist-compact-fast.toml``), and
       ``make compact-fast-port-skew`` with its self-test: lead 24.4 ps,
       readies +15.9 ps at SS and +29.7 ps at FF, hold +7.4 ps at FF, the
       reset runs pass (run 39)
   * - K3
     - Compact derivative's speed grade: a drop of about 1.99% (1.66% x
       49.3/41.1) must come down under a bump map that the same-tile rule
       fixes. M9 straps can only widen in place (J3), the grade's grid work
       gained only 0.07 points, and the plan's fallback of a denser bump map
       contradicted the same tile.
     - medium
     - The compact's bump map stays. Rails that end at a macro's halo far
       from a strap of their net get an M8 feeder and a via stack to the
       net's M9 strap over the macro, and the M9 straps are widened to
       2.4 um about their centres, both at the floorplan, before the global
       route that judges congestion.
     - sign-off ``ir`` and the drop map (``make compact-fast-drop-map``):
       1.94% on VDD and 2.04% on VSS on the compact's grid (run 35), 0.70%
       and 0.84% with the changes (run 39)
   * - K4
     - Compact derivative's speed grade: a restructure as the level's own
       patch would fail the byte comparison that shows that the locked bench
       applies.
     - low
     - The comparison reads the level's sources before any patch of its
       own, and a patch is listed with its reason and its run of the locked
       bench. The level needed no patch.
     - the comparison and its self-test (``make compact-fast-src``), which
       pass on the unpatched copy and fail on a copy with one character
       changed, and sign-off's ``bench`` on the copy (run 39)

Review of the power recovery of the compact derivative (release 1.6)
--------------------------------------------------------------------

The cases marked L come from a reading of the plan's section Power
recovery of the compact derivative and of the level's locked limits
against the requirements. The reading also took in the run records of the
compact and of its speed grade, the integration notes, the sign-off
configurations and the help of the sign-off command. Nothing was run for
it. It found the power goal right. The ten macros take 10 x 3.148 =
31.48 mW of the compact's 41.10 mW, the cells 9.62 mW, and 85% of the
cells' power gives 39.657 mW. Every goal's figure is one that sign-off
reports, the locked workload equals the compact's own setting, and the
port window of 53.3 ps is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Power recovery of the compact derivative: the first plan timed a
       gate's inputs that carry one signal one by one in the stages, as
       sign-off does, to cut hold buffers. One net switches both inputs of
       such a gate together, so the flow's faster reading (11.2 ps against
       19.2 ps on an ``AO32x1`` in release 1.5) is the likely silicon one,
       and a path that sign-off's reading leaves at the +6 ps floor is at
       about -2 ps. Release 1.5's 777 extra cells cost only 0.01 mW.
     - high
     - The stages keep the flow's reading for hold. The plan also mapped
       such gates to the smaller gate without the repeated input. None was
       remapped, because ASAP7 has no smaller gate for the patterns present
       and the tile has no room for a larger one (floorplan page, section
       Power recovery of the compact derivative).
     - the count of gates with a repeated input in the final netlist
       (``make compact-lp-repeated-inputs``), 5,588 against the compact's
       5,478 (run 49), 5,385 on the repaired layout (run 61) and 5,378 on
       the layout with the bit synchronizer (run 84), and sign-off's
       ``hold_slack_ns`` goal of at least 6 ps: +11.1 ps at FF (run 49),
       +10.8 ps (run 61) and +10.1 ps (run 84)
   * - L2
     - Power recovery of the compact derivative: in the first plan the
       route stage repaired hold to 5 ps and the timing ECO to 4 ps, while
       the flow's extraction reads input paths up to 4.7 ps more optimistic
       than sign-off at FF.
       The compact meets the locked +6 ps floor with 1.16 ps to spare, and
       a margin fitted over all endpoints misses the tail of the input
       paths.
     - high
     - Each endpoint group's hold margin is the floor plus its worst
       measured difference of the flow over sign-off, and a last hold pass
       reads every endpoint in the flow's timer on sign-off's parasitics.
     - the table of the worst difference at FF by group on the compact's
       layout (``make compact-lp-hold-table``,
       ``runs/compact_lp_hold_margins.tsv``): worst +0.67 to +3.91 ps near
       the floor, and sign-off's ``hold_slack_ns`` of at least 6 ps:
       +11.1 ps at FF (run 49), +10.8 ps on the repaired layout (run 61)
       and +10.1 ps on the layout with the bit synchronizer (run 84)
   * - L3
     - Power recovery of the compact derivative: the owner rows and the
       engine enables are idle at the workload but load only on a register
       write and reset synchronously. A gate on the load enable stays shut
       in a core reset, so they keep old or random values.
     - medium
     - A new gate's enable is the load enable or the domain's synchronized
       reset, as the middle gate of each slice's release pipe already is.
     - sign-off's locked reset runs, its gate-level runs of the
       synthesized and final netlists from all-ones and random starts
       (gatesim) and a planted fault that drops the reset
       term from the register storage's gate
       (``tests/cases/compact_lp_storage_no_reset.patch``, a ``[[fault]]``
       of ``signoff/primdist-compact-lp.toml``), which the bench must
       catch, all passed and the fault caught (runs 49, 61 and 84), and among the
       level's own checks the four-state check
       (``make compact-lp-xcheck``) and the port-trace comparison's
       self-test, which must find a port difference when the credit wait's
       gate loses its reset term, and found one (run 64 on the repaired
       sources)
   * - L4
     - Power recovery of the compact derivative: the compact's floorplan
       check holds the utilization to 54.5 to 55.0%, and the compact reads
       54.70% of a 14,197.4 um2 core, so the fixed tile lets the cells grow
       by only about 42 um2. Gating a few hundred enable cells changes
       about 25 to 35 um2.
     - low
     - The level is held to the upper bound alone, as the compact's speed
       grade is.
     - the floorplan stage's limit and the level's floorplan target check
       after its RTL patch (``make check-targets-compact-lp``) with its
       self-test: 54.96% on the stage's estimate of the taps and 54.76%
       with the placed taps (run 49), 54.99% and 54.78% on the repaired RTL
       (run 61), and 54.78% with the placed taps on the RTL with the bit
       synchronizer (run 84)

The reading also noted that a macro clock earlier than the registers'
eases hold at the macros' inputs at the cost of their input setup and of
hold at the registers that capture their read data. The plan states that
limit, and the macro clock was not moved.

Register-slave faults of every level
------------------------------------

The three faults are in the sources that every level shares. Every level
of releases 1.0 to 1.5 carries M1 and M2, and M3 is in the first repair of
M1, which no release holds. The layouts made after the fixes (records
Register-slave repair and Bit synchronizer wrapper) carry none of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The AXI readies were ANDed with the core reset synchronizer's output,
       whose assertion is its asynchronous clear, so a core reset dropped
       them at any point of an ``axi_clk`` cycle. The AXI master is not
       reset by ``core_rst_n``. In a gate-level case a read offered just
       after an ``axi_clk`` edge, with ``core_rst_n`` falling 50 or 300 ps
       before the next edge and the master sampling ``s_axi_arready``
       through 400 or 700 ps of wire, was counted as taken by the master
       and not by the block, and no response came: the register bus hung.
       Case G1 had kept the fall at once to avoid case R4.
     - high
     - The bit synchronizer ``u_regs.u_sync`` (``sync_bit``, two
       ``axi_clk`` flops without a reset) samples the core reset, and the
       readies are ANDed with its output instead of the core reset. A core
       reset lowers them at the second ``axi_clk`` edge after it is
       asserted and raises them at the second ``axi_clk`` edge after its
       release edge R. A transfer taken before they fall has its core step
       in the reset, so it is dropped and answered SLVERR (a read returns 0),
       and none completes OKAY and is lost (case R4). An AXI reset still
       drops them at once. ``pa_ready`` and ``eN_rq_credit`` keep the fall
       at once, because their partners' link state is reset with
       ``core_rst_n`` and a core reset discards what the intake holds.
     - the locked bench, whose model holds the readies low from the second
       ``axi_clk`` edge after ``core_rst_n`` falls until the second
       ``axi_clk`` edge after R and checks that a read offered before they
       fall is answered SLVERR with data 0: runs ``reset_core``, ``mix``,
       ``registers`` and the revision-2 and revision-3 runs named in the
       interface's reset rules, on every level (failed on the sources
       before the fix, pass after; record Register-slave repair); the new
       path from the synchronizer to the first flop is timed as a
       ``core_clk`` to ``axi_clk`` path at every level's sign-off
   * - M2
     - ``ORDERED_IDLE`` counted an ordered primitive only once it left the
       input buffer. With FIFO 1 held at 120 items, an ordered primitive
       taken at ``pa_*`` waited in the buffer while ``STATUS`` read
       0x0000_0201, so a driver that waited for ``ORDERED_IDLE`` and wrote
       the next stream's counter base moved that primitive's offset.
     - low
     - ``ORDERED_IDLE`` also requires that no valid entry of the input
       buffer holds an ordered descriptor, so it is 0 from the edge that
       takes an ordered primitive until it retires.
     - the locked bench's run ``registers``, which holds this case (STATUS
       must read 0x0000_0200), on every level (failed before the fix, pass
       after; record Register-slave repair)
   * - M3
     - The two ``axi_clk`` flops of M1's fix were written in the register
       block itself, not behind a synchronizer wrapper. The layout flow
       finds synchronizers by instance name (``u_core_reset``,
       ``u_axi_reset``, ``u_sync``), so the scan swap made both flops scan
       flops, the ``axi_clk`` chain passed through the stage that may go
       metastable and could start or end on it, and no check treated
       either as a synchronizer.
     - low
     - The two flops are the bit synchronizer ``sync_bit`` in a file of its
       own, instantiated as ``u_regs.u_sync``, so the flow's rules keep
       both plain and off the chains. The ports are unchanged.
     - ``make check-sync`` and ``check-sync-final`` (each level's suffix),
       which find every register that another domain's reset synchronizer
       reaches through logic alone and fail unless the flow's rules cover
       it and the stage after it, with a self-test that renames
       ``u_sync``; on every level's final netlist before the fix the check
       failed (first stage a scan flop on a chain, outside every rule), and
       after it it passes on every level's final netlist and on the placed
       netlists of the five levels that are placed (runs 72 to 84, record
       Bit synchronizer wrapper)
