Scan output check
=================

Before layout the block has no scan chains: ``rtl/primdist.sv`` ties every
``scan_out`` bit to 0, and the scan stitch after placement
(``flow/scan/stitch.tcl``) drives ``scan_out[i]`` from the inverting
output of chain i's last flop. The locked testbench connects ``scan_out``
but compares no value on it, and the equivalence checks take ``scan_out``
out of both sides, since the placed netlist drives it from the chains.
Commits 7382125, 8e1f457 and e98bb52 add ``make check-scan-tie``: the
bench ``tests/scan/scan_tie_tb.sv`` on each level's RTL in the four-state
simulator, which checks every ``scan_out`` bit for 0 at each ``core_clk``
falling edge after the resets end, in functional use with a little traffic
at the ports and then in scan shift at 10 ns on both clocks with
``scan_in`` changed after each rising edge; and a fault run on a copy of
each level's RTL whose ``primdist.sv`` ties the outputs to 1, which must
fail on a ``scan_out`` sample.

The laid-out netlists and the hand-off views cannot show the tie's value,
since the stitch replaces its driver by the chain; the scan shift
simulation of each level's own checks (``make scan-sim``) holds those
chains. This was read from the stitch script; no layout of a copy tied to
1 was made.

Run 87: every level's RTL and its fault run
-------------------------------------------

``make check-scan-tie`` at commit bf9828b, on the RTL of the base and on
the copied and patched sources of the other six levels. Every level gave::

    scan tie: 302 functional samples with 64 work items and 2 AXI response cycles, 100 shift samples
    SCAN TIE PASS

and every fault run failed in the first functional sample::

    scan tie: scan_out reads 0001 with scan_en 0 at 37310 ps
    scan output check failed on scan outputs tied to 1, as it must

The seven levels and seven fault runs took 47 s with the sources'
copies. A probe by hand on a copy of the base whose ``scan_out`` followed
``scan_in`` while ``scan_en`` was high (not a make target) passed the 302
functional samples and failed on 99 of the 100 shift samples, 10 ns
apart (the first shift sample still had ``scan_in`` at 0), so the shift
phase runs at the shift clock and reads the outputs there too.

Run 88: CI in a fresh clone
---------------------------

``.ci/run`` with an empty home in a fresh clone of commit e98bb52, which
ends the compact lane with ``check-scan-tie``.
All 33 steps passed, the lanes in 1,548 s. The new step
``check-scan-tie`` passed in 39 s with seven ``SCAN TIE PASS`` lines and
seven fault runs that failed on ``scan_out``, as run 87 gave.
