Trial synthesis and the size parameter
======================================

The first synthesis of the complete RTL (commit ee25aeb) was run at the
planned ``ORQ_DEPTH`` of 4 and again at 8, the largest accepted value, with
``make synth`` (SS libraries in RVT, LVT and SLVT, every RTL register kept).

.. list-table::
   :header-rows: 1

   * - ORQ_DEPTH
     - Cells
     - Registers
     - Area (um2)
     - Estimated WNS (ps)
     - SLVT share
   * - 4
     - 21,444
     - 7,642
     - 6,160
     - +8.7
     - 1.0%
   * - 8
     - 25,898
     - 9,210
     - 6,869
     - -7.9
     - 0.7%

The specification plans about 50,000 instances. The design is about half of
that at every accepted depth, so ``ORQ_DEPTH`` is set to 8, the value that
comes nearest. Each step of the queue depth adds about 1,100 cells (48 flops
and their clock gate and muxes in each of eight slices), so no accepted
value reaches 50,000. The work FIFOs and the order table are in the ten
macros, and the rest of the block is mostly registers: port registers,
spine and pipe stages, 1,024 counter bits and the queues, at about 2.8 cells
for each register. Nothing was added to reach the estimate and nothing was
taken out. About 4,000 hold buffers at the macro inputs and the scan and
clock buffers are still to come after layout.

The synthesis estimate times with ideal clocks and fan-out wire loads, so
its small miss at depth 8 was judged at placement instead (trial
placement). After the intake change of that record, synthesis at depth 8
(commit 3daaa8b) gives 26,136 cells and an estimated WNS of +2.8 ps.
