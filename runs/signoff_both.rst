Sign-off of both revisions
==========================

Both revisions were rebuilt from commit b2f046a in a fresh clone with an
empty build folder (``make final views eco-synth eco-layout``), and each was
signed off from the project's root with its configuration and ``--record``,
one run after the other on 12 cores. The base layout equals that of run 8
(33,789 cells, the same slacks and drop), so the base's record is renewed
under the limits copied at RTL freeze (the outline goal and the corrected
cell ceiling) and with the bench's new figure
``bench_cycles_per_retired_random_owner``.

Run 11, base: ``signoff run signoff/primdist.toml --record`` (about 9
minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 466 s
            note: survivor 16 (all): rtl/slice.sv:216: g_slice[7].u_slice.release_pipe_valid stuck at 1 in 'release_pipe_valid || release_valid', in the logic of g_slice[7].u_slice.release_middle_load
    PASS  ir           2 of 2 items passed, 514 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS primdist: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 12, run-retirement revision: ``signoff run signoff/primdist-eco.toml
--record`` (about 14 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  frozen       8 of 8 items passed, 170 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  bench        16 of 16 items passed, 463 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 660 s
            note: survivor 16 (all): .../build/eco/src/rtl/slice.sv:222: g_slice[7].u_slice.release_pipe_valid stuck at 1 in 'release_pipe_valid || release_valid', in the logic of g_slice[7].u_slice.release_middle_load
    PASS  ir           2 of 2 items passed, 739 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS primdist-eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Figures of runs 11 and 12, from each run's report
   :header-rows: 1

   * - Figure
     - Limit (specification)
     - Base, run 11
     - Revision, run 12
   * - setup slack, func at SS
     - at least 0 at 937.5 MHz
     - +80.9 ps (``pa_valid`` to ``u_intake.second[102]``)
     - +82.4 ps (the same path)
   * - hold slack, func and shift at FF
     - at least 0
     - +6.9 ps (``s_axi_awaddr[7]`` to ``u_regs.write_word[5]``)
     - +7.0 ps (the same path)
   * - static drop, VDD / VSS
     - 2% per rail
     - 1.60% (11.2 mV) / 1.11% (7.77 mV)
     - 1.60% (11.2 mV) / 1.11% (7.77 mV)
   * - power on the workload at TT
     -
     - 41.43 mW
     - 41.47 mW
   * - cycles per retired primitive, single-owner stream
     - cut by at least a third (at most 6.0)
     - 9.0
     - 4.5
   * - the same with random owners (second figure)
     -
     - 9.0
     - 7.8
   * - token rotation, with half the engines stalled
     - at most 9 cycles
     - 9
     - 9
   * - acceptance to visibility
     - at most 8 cycles
     - 7
     - 7
   * - broadcast rate, 1 ordered primitive in 10
     - 100%
     - 100%
     - 100%
   * - synthesized cells
     - at most 52,000
     - 26,126
     - 26,466
   * - die area
     - at most 19,896 um2
     - 19,895 um2
     - 19,895 um2
   * - base cells moved or resized
     - at most 2%
     - -
     - 0%
   * - mutants caught, all / control
     - at least 85% / 70%
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - line and branch coverage
     - at least 90%
     - 100% (461 / 180)
     - 100% (476 / 186)

Slack, power and drop rest on the register file's typical-only view and are
estimates where they touch the macros. DRC ran on the command's draw of 40
of the 200 windows of each die.

The project's own checks passed on both layouts of this rebuild:
``make signoff-scripts`` (synthesis SLVT share, floorplan and scan targets
with their self-test, the final-layout targets and their self-test, the
four-state check and its planted fault, scan shift through all 16 chains
and the cut-chain test) and ``make signoff-scripts-eco`` (the record
``The run-retirement ECO on the routed base``). The base's clock report
reads a mean insertion of 219.8 ps (``core_clk``) and 232.7 ps
(``axi_clk``) at SS, and 131.9 ps and 137.7 ps at FF.
