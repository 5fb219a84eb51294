Bit synchronizer wrapper
========================

The register-slave repair (record Register-slave repair) brought the core
reset to ``axi_clk`` for the AXI readies through two flops written in the
register block itself. The layout flow finds synchronizers by instance name
(``u_core_reset``, ``u_axi_reset``, ``u_sync``), so it treated the two flops
as plain registers (design review, case M3). Commit f6cec3d puts them in
the bit synchronizer ``sync_bit`` (``rtl/sync_bit.sv``), instantiated as
``u_regs.u_sync``, and commit b65d840 adds the project's check of the rule
(``flow/check/sync_rules.py``, ``make check-sync`` and
``check-sync-final`` with each level's suffix). No other register of any
level is reached from another domain's reset synchronizer through logic
alone (run 72). Every level's netlist changed, so every level was laid out
again by its flow and signed off with its locked limits.

Run 72: the rule check before and after the wrapper
---------------------------------------------------

``python3 flow/check/sync_rules.py`` on the final netlists of runs 54 to 61
(copies kept from the build before the new layouts) and on the placed
netlist of run 54's base. It failed on each of the eight, with the same
finding::

    u_regs.core_rst_axi_first$_DFF_P_ pin D (axi_clk) from u_core_reset.stage_second$_DFF_PN0_
      UNCOVERED first stage: scan swap/stitch patterns; target check expressions; made a scan flop (SDFHx1_ASAP7_75t_R)
      UNCOVERED second stage: feeds 2 registers, not one of its own domain: u_regs.core_rst_axi$_DFF_P_, u_regs.w_data[3]$_DFFE_PP_
    sync rules: FAIL 1 crossing first stages, 2 stages not covered

The first stage was a scan flop, and its output fed the scan input of an
``axi_clk`` register besides the second stage (``w_data[3]`` in the base
and the revision, ``wready_register`` in the grade and revision 3,
``w_full`` in the compact, ``w_data[7]`` in its grade, ``write_word[1]`` in
the power recovery), so the ``axi_clk`` chain passed through it.

On the netlists of the wrapped sources the check passes with one crossing,
``u_regs.u_sync.stage_first`` from ``u_core_reset.stage_second``, second
stage ``u_regs.u_sync.stage_second``, both plain flops: on the base's
synthesized, placed and final netlists, on the placed netlists of the
grade, the compact, its grade and the power recovery
(``make check-sync-fast check-sync-compact check-sync-compact-fast
check-sync-compact-lp``), and on every level's final netlist in its own
checks (runs 73 to 84). Each run's self-test, the same netlist with
``.u_sync.`` renamed to ``.u_plain.``, failed on both stages, as it must.
Each netlist holds 105 ``axi_clk`` registers and the reset synchronizers'
four flops; the walk stops at any register, since the two clocks are
edge-aligned and timed together (plan, section Clocks, resets and modes).

Runs 73 to 84: every level laid out again and signed off
--------------------------------------------------------

Each level was built from the wrapped sources by its own flow at eight
threads in the working build (``make final``, ``eco-synth eco-layout``,
``fast-gds``, ``fast-eco-synth fast-eco-layout fast-eco-gds``,
``compact-gds``, ``compact-fast-gds``, ``compact-lp-gds``) and signed off
with ``signoff run CONFIG -j 12 --record``, one whole sign-off at a time.
The verdicts and figures, from each run's ``report.json`` (excerpts in
``runs/sync_wrapper_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS), hold (FF)
     - Power (mW)
     - Drop (VDD, VSS)
     - Placed cells
   * - 73
     - ``primdist``
     - SIGNOFF PASS
     - +82.8 ps, +4.3 ps
     - 41.416
     - 1.53%, 1.24%
     - 34,278
   * - 74
     - ``primdist-eco``
     - SIGNOFF PASS
     - +18.7 ps, +4.6 ps
     - 41.458
     - 1.53%, 1.25%
     - 34,436
   * - 75
     - ``primdist-fast``
     - SIGNOFF FAIL (electrical: port_buffers; ir: drop/VDD)
     - +25.5 ps, +8.0 ps
     - 49.661
     - 2.05%, 1.46%
     - 36,910
   * - 76
     - ``primdist-fast`` (``--only ir,electrical``)
     - SIGNOFF FAIL (ir: drop/VDD)
     - -
     - -
     - 2.048%, -
     - -
   * - 78
     - ``primdist-fast`` (``--only ir,electrical``)
     - SIGNOFF PARTIAL, both groups pass
     - -
     - -
     - 1.852%, 0.890%
     - -
   * - 79
     - ``primdist-fast``
     - SIGNOFF FAIL (drc, lvs: GDS not of the database)
     - +30.9 ps, +6.8 ps
     - 49.658
     - 1.852%, 0.890%
     - 37,086
   * - 80
     - ``primdist-fast``
     - SIGNOFF PASS
     - +30.9 ps, +6.8 ps
     - 49.658
     - 1.852%, 0.890%
     - 37,086
   * - 81
     - ``primdist-fast-eco``
     - SIGNOFF PASS
     - +30.9 ps, +6.8 ps
     - 49.658
     - 1.852%, 0.890%
     - 37,086
   * - 82
     - ``primdist-compact``
     - SIGNOFF PASS
     - +77.5 ps, +7.8 ps
     - 41.234
     - 1.50%, 1.19%
     - 34,046
   * - 83
     - ``primdist-compact-fast``
     - SIGNOFF PASS
     - +23.0 ps, +6.7 ps
     - 49.499
     - 0.70%, 0.92%
     - 37,391
   * - 84
     - ``primdist-compact-lp``
     - SIGNOFF PASS
     - +26.5 ps, +10.1 ps
     - 39.469
     - 1.42%, 1.24%
     - 36,065

Every passing run met every goal and recorded its figures in
``runs/signoff.csv``; the power recovery's 39.469 mW is within its goal of
39.66 mW. The revision's ECO changed 0.0% of the base's cells by sign-off's
``eco_changed_pct``. Revision 3's ``frozen`` check passed with ``cells_removed`` 1, the open low tie of ``ID`` bit 8, as before, and its two planted faults were caught. A first sign-off of revision 3 was
stopped before its end, since the grade's layout it stood on had failed
(run 75).

The grade: runs 75 to 80
~~~~~~~~~~~~~~~~~~~~~~~~

Run 75 failed two items. ``port_buffers``: ``core_rst_n`` met the reset
synchronizers' clear pins with no buffer between, because the clock
stage's repair took out the buffer that placement had put at the port;
the compact levels' clock stages already put one back, and the grade's
clock stage now does too (commit f747a8a; on the grade it puts one at
``core_rst_n`` and at ``scan_en``). ``drop/VDD``: 2.0547% (14.4 mV) at
table bank 1's macro clock buffer, a BUFx12f at (97.0, 96.9) um. The
clock stage puts each macro's clock buffer just outside the halo, at the
end of the channel's rails, which reach one stack of their net up to 9 um
away: along that row the VDD rail stood at 0.6953 V at the strap (x = 89.2
um) and at 0.6856 V at the buffer, 9.7 mV lower.

Run 76 capped the grade's macro buffers at BUFx8 (commit f747a8a). The
port buffer passed, but the drop stayed: 2.048% on VDD at (43.3, 59.7) um,
at a flop beside slice 1's macro clock buffer, again at a rail end, where
the rail fell
11.8 mV over 9 um and the rail current, about 13 uA, fell to 1 uA past the
buffer. Run 77 put the buffer on the nearest VDD strap instead: the flow's
estimate read 1.63% on VDD (2.60% in run 76) but 2.70% on VSS (2.10%),
since the buffer then stood midway between two VSS straps; it was not
signed off. Run 78 puts it midway between the two straps nearest the
macro on its pin side, one of each net, with the base's sizes (commit
7c990e3): ``signoff run --only ir,electrical`` read 1.852% on VDD, now at
a flop at the same rail end beside table bank 1, and 0.890% on VSS, and
the port buffers passed.

Run 79, the whole sign-off of that layout, failed ``drc`` and ``lvs``:
708,159 shapes and 367,119 cells of the database were not in the GDS.
The working build had run the grade's stages again from the floorplan,
but ``make fast-gds`` had left the GDS of run 77's layout, because the DEF
is a target without a recipe under the database and make did not take it
as rewritten. Every level's GDS rule now depends on its database as well
(commit 6ad6249); ``make fast-gds`` then streamed the GDS again, and run 80
signed off that layout. Timing, power and drop of run 79 are those of the
layout of run 80, which is the same database.

Own checks
~~~~~~~~~~

``make signoff-scripts``, ``signoff-scripts-eco``, ``-fast``, ``-fast-eco``,
``-compact``, ``-compact-fast`` and ``-compact-lp`` on the final layouts,
one at a time, with ``check-sync-final`` of each level among them. The results:

- ``signoff-scripts`` (base), ``signoff-scripts-eco``,
  ``signoff-scripts-fast`` and ``signoff-scripts-compact`` passed, each
  with its synchronizer rule check and self-test.
- ``signoff-scripts-compact-fast`` stopped at
  ``compact-fast-ports-selftest`` after every check before it had passed.
  The port comparison itself passed; its self-test, which must fail with
  the alignment move reversed, did fail, on ``s_axi_arready``,
  ``s_axi_awready`` and ``s_axi_wready`` at FF hold (57.31 against 62.96
  ps for ``s_axi_arready``) and on ``pa_ready`` among others, but the
  self-test also requires a failure of ``s_axi_arready`` at SS setup, and
  there this layout moves the output's delay by 0.6 ps (751.17 ps aligned,
  750.59 ps reversed, sign-off 751.21 ps), within the 3 ps tolerance. The
  self-test stays as it is and is listed open. ``check-sync-final-compact-fast``,
  which comes after it, was run alone and passed.
- ``signoff-scripts-compact-lp`` stopped at ``compact-lp-ports`` after
  every check before it had passed: sign-off's timing lists only the worst
  path of each endpoint, and on this layout no endpoint's worst hold path
  at FF starts at ``pa_valid``, so the comparison has no sign-off figure
  for that port (``FAIL pa_valid: sign-off reports no FF min path``). The
  check stays as it is and is listed open. The checks after it were run
  alone (``make -k``): 5,378 gates with a repeated input; the port-trace
  comparison, 12 of 12 runs equal at all 93 ports over 288,160 cycles, and
  its self-test, 6 of 12 runs differ; the interval power comparison, idle
  -1.932 mW and ``all_ordered`` -1.815 mW against the compact, no interval
  rising, and its self-test, which plays the compact grade's layout as the
  later level and must fail on the rise, failed as it must; and
  ``check-sync-final-compact-lp``, which passed.
- ``signoff-scripts-fast-eco`` passed: the final netlist proved equal to
  revision 3's RTL, the scan shift through every chain, the four-state
  check, the SLVT share, the spare check, the mask list (M2 to M4 and V1
  to V3 alone) and its self-test, the same-instance check and the
  synchronizer rule check with its self-test.

Run 85: the layouts rebuilt in fresh clones
-------------------------------------------

A fresh clone of commit b65d840 with an empty build folder ran ``make final
eco-synth eco-layout fast-gds fast-eco-synth fast-eco-layout fast-eco-gds
compact-gds compact-fast-gds compact-lp-gds`` (exit 0). The DEF and netlist of the base, the revision,
the compact, its grade and the power recovery equal byte for byte those
signed off in runs 73, 74, 82, 83 and 84. Their GDS files have the sizes of
the working build's and differ in 864 bytes, the first of them in the
library header's dates. A fresh clone of commit 7c990e3 ran ``make fast-gds
fast-eco-synth fast-eco-layout fast-eco-gds`` (exit 0), and the grade's and
revision 3's DEF and netlist equal those of runs 80 and 81.

Run 86: CI in a fresh clone
---------------------------

``HOME=$(mktemp -d) .ci/run`` in a fresh clone of commit 6ad6249 (nice 5,
on a machine that ran a whole sign-off with ``-j 12`` at the same time):
32 of 32 steps passed, the lanes ended after 1,792 s, and the whole run
took about 30 minutes. The five new steps, ``check-sync`` after each
placement, took 33 to 43 s each.
