Primitive distributor interface
===============================

The primitive distributor (``primdist``) takes one primitive descriptor per
cycle from geometry assembly, numbers it and writes a work item into the work
FIFO of every shader engine whose tiles the primitive's screen box touches.
Engines send one ordered request for each ordered work item they receive, and
the block releases those requests to its counter unit in API order and returns
one 32-bit offset for each request. This page states what you see at the ports
and registers, cycle by cycle, so that you can build a model or a testbench
from it.

Cycle conventions
-----------------

Every port except the AXI4-Lite group is synchronous to ``core_clk``. Edges of
``core_clk`` are numbered. A value "in cycle t" is the value held after rising
edge t and before edge t+1. An input is sampled at an edge, so a valid pulse
that you drive in cycle t is taken at edge t+1. Every output changes only just
after a ``core_clk`` edge (the AXI4-Lite outputs just after an ``axi_clk``
edge), except ``pa_ready`` and every ``eN_rq_credit``, which also fall at once
when ``core_rst_n`` falls, and the three AXI ready outputs, which also fall at
once when ``axi_rst_n`` falls. A core reset moves the AXI readies only just
after ``axi_clk`` edges. A data output (``eN_wk_data``, ``eN_of_data``,
``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp``) is defined only while its
valid is high, and its value in other cycles is not specified.

``axi_clk`` runs at half the rate of ``core_clk`` and is edge-aligned with it.
Every second ``core_clk`` edge is an ``axi_clk`` edge. In this page A always
names a ``core_clk`` edge that is also an ``axi_clk`` edge.

Ports
-----

N is the engine number, 0 to 7. Every engine has its own copy of each ``eN_``
port (``e0_wk_valid`` to ``e7_wk_valid`` and so on).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz (1066.67 ps), or 1.125 GHz (888.89 ps) in
       the speed grade
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, half the rate of ``core_clk`` (468.75 MHz, or
       562.5 MHz in the speed grade), divided from the same generator
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``pa_valid``, ``pa_desc``
     - in
     - 1, 128
     - core
     - primitive descriptor from geometry assembly
   * - ``pa_ready``
     - out
     - 1
     - core
     - the block takes the descriptor at the next edge
   * - ``eN_wk_valid``, ``eN_wk_data``
     - out
     - 1, 64
     - core
     - work item to engine N, one per credit
   * - ``eN_wk_credit``
     - in
     - 1
     - core
     - one work credit returned by engine N per cycle high
   * - ``eN_rq_valid``, ``eN_rq_data``
     - in
     - 1, 48
     - core
     - ordered request from engine N, one per credit
   * - ``eN_rq_credit``
     - out
     - 1
     - core
     - one request credit granted to engine N per cycle high
   * - ``eN_of_valid``, ``eN_of_data``
     - out
     - 1, 32
     - core
     - offset returned for engine N's oldest unanswered request
   * - ``s_axi_*``
     - both
     - 112
     - axi
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``awprot`` and
       ``arprot`` (ignored)
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 1, 16
     - both
     - scan shift enable and chain inputs, held at 0 in functional use
   * - ``scan_out[15:0]``
     - out
     - 16
     - both
     - scan chain outputs: 0 in both modes in the RTL and the synthesized
       netlist, which have no chains; from the layout's scan stitch on,
       bit i is the inverting output of chain i's last flop, which in
       functional use follows that flop and carries no function

Formats
-------

.. list-table:: Primitive descriptor (``pa_desc``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``x_min``, pixels
   * - 31:16
     - ``y_min``, pixels
   * - 47:32
     - ``x_max``, pixels, inclusive
   * - 63:48
     - ``y_max``, pixels, inclusive
   * - 95:64
     - vertex-batch pointer
   * - 110:96
     - draw ID
   * - 111
     - ordered
   * - 127:112
     - reserved, ignored

.. list-table:: Work item (``eN_wk_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ordered
   * - 62:47
     - sequence tag
   * - 46:32
     - draw ID
   * - 31:0
     - vertex-batch pointer

.. list-table:: Ordered request (``eN_rq_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:32
     - sequence tag of the ordered work item it answers
   * - 31:27
     - counter, 0 to 31
   * - 26:24
     - operation
   * - 23:0
     - amount, unsigned

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Counter after
     - Offset returned
   * - 0
     - release only
     - unchanged
     - counter value
   * - 1
     - add
     - value + amount (mod 2^32)
     - value before the add
   * - 2
     - subtract
     - value - amount (mod 2^32)
     - value before the subtract
   * - 3 to 7
     - reserved
     - unchanged, as release only
     - counter value

Tiles and ownership
-------------------

A tile is 64 by 64 pixels. The box covers tile columns ``x_min[15:6]`` to
``x_max[15:6]`` and tile rows ``y_min[15:6]`` to ``y_max[15:6]``. A box with
``x_max < x_min`` or ``y_max < y_min`` covers no tile. Ownership repeats every
8 by 8 tiles: tile (column, row) belongs to the engine written in
``OWNER_ROW[row mod 8]`` at column ``column mod 8``. Engine N hits a primitive
when its enable bit is set and the box covers at least one tile that belongs
to it. Engine N receives a work item for every primitive it hits, and nothing
for the others.

Sequence tags and ordered primitives
------------------------------------

Every accepted primitive gets the next 16-bit sequence tag, starting at 0
after a core reset and wrapping at 65536. Tags count every primitive, so the
tags of ordered primitives increase but are not consecutive. The owner mask of
an ordered primitive is the set of engines that hit it.

The engines must keep this contract:

- Engine N sends exactly one request for every ordered work item it receives,
  in the order in which it received them, carrying that item's tag. It uses
  operation 0 where no counter changes.
- Engine N never has more requests in flight than the request credits it
  holds, and never more work items than the work credits it has granted.

The block keeps this one: requests are released in API order (every request
for an ordered primitive is released before any request for a later one), and
each engine receives its offsets in the order of its requests. Requests for
one ordered primitive from several engines are released in engine order 0 to
7 within one token visit.

Credits and links
-----------------

Work items flow against credits granted by the engine, and requests against
credits granted by the block.

- After a core reset the block holds no work credits. Engine N grants 8, as
  pulses on ``eN_wk_credit``, and returns one pulse for every work item it
  takes. Each cycle high on ``eN_wk_credit`` is one credit. An engine must
  never hold out more than 8 credits in total.
- After a core reset slice N grants ``ORQ_DEPTH`` request credits as pulses
  on ``eN_rq_credit``, and returns one pulse for every request that leaves its
  queue (its release).
- The engines' link state is reset with ``core_rst_n``. An engine may leave
  reset up to 8 ``core_clk`` cycles before or after the block. To avoid losing
  a credit pulse in that window, each side waits 16 cycles after its own reset
  release before it sends its first credit pulse.
- An engine may send a request in the cycle in which its credit pulse is
  high, and return a work credit in the cycle in which it takes the item.

Timing at the ports
-------------------

R names the release edge of a core reset: the second rising edge of
``core_clk`` after ``core_rst_n`` rises. Every core flop holds its reset value
in cycle R. The rules below give each output exactly.

Intake
~~~~~~

The block has a two-entry input buffer. ``pa_ready`` is a register: it is high
in cycle t when the buffer holds at most one primitive after edge t, so a
primitive that you drive in a cycle with ``pa_ready`` high is always taken. A
primitive taken at edge E is numbered and leaves the buffer at the first edge
after E at which the buffer head is free to issue, which is E+1 when nothing
stalls. The head cannot issue in cycle c (it stays for edge c+1) when either
holds:

- an almost-full flag was seen: some slice's FIFO held 120 or more items
  after edge c-1 (the count includes writes and reads at that edge), or
- the head is ordered and 256 ordered primitives are unretired after edge c.

``pa_ready`` is low in cycle R and goes high in cycle R+1. The block takes
``pa_desc`` only in a cycle with ``pa_valid`` and ``pa_ready`` both high, so
you may change or withdraw the offer while ``pa_ready`` is low.

Work items
~~~~~~~~~~

A primitive issued at edge I is tested against every slice's ownership at edge
I+3 and written into the FIFO of every engine that hits it at edge I+4. The
FIFO holds 128 items. Slice N reads its FIFO at edge c+1 when, after edge c,
it holds at least one item and at least one work credit. The item then appears
on ``eN_wk_valid`` and ``eN_wk_data`` in cycle c+2, for exactly one cycle,
and one credit is used. A credit pulse that you drive in cycle c counts from
edge c+2 on, so it can release a read at edge c+3 at the earliest.

At an idle port (empty FIFO, a credit available) the work item of a primitive
taken at edge E is on ``eN_wk_valid`` in cycle E+7 when the intake does not
stall it. That is the figure ``visible_cycles`` (7, against the
specification's limit of 8), under the same condition.

Box tests at edge t use the ``OWNER_ROW`` and ``ENABLE`` values that were
written at or before edge t-2.

Requests, releases and offsets
------------------------------

A request that you drive in cycle q-1 is taken at edge q and enters slice N's
request queue at edge q+1. It can be released at edge q+2 at the earliest.

The token ring has nine stations: slice 0 to slice 7 and then the ring master,
in a loop. One token circulates and moves one station every cycle, so a
rotation always takes exactly 9 cycles (the figure ``rotation_cycles``). The
token carries the oldest unretired ordered primitive with an owner: its tag
and its remaining owner mask. When the token is at slice N, the mask bit of N
is set and the head of queue N carries the token's tag, slice N releases the
head and clears its mask bit. When the token reaches the master with an empty
mask, the master retires that primitive and loads the next one. An ordered
primitive whose owner mask is empty (no enabled engine hits it) is retired by
the master without going on the ring. The ring master's exact phase is stated
in the architecture, section Ordering. At most one request is released per
cycle.

A request released at edge t is applied to its counter at edge t+3, and its
offset is on ``eN_of_valid`` and ``eN_of_data`` in cycle t+5. The released
request's queue entry is freed at edge t, and the request credit for it is
sent as a pulse on ``eN_rq_credit`` in cycle t+1, or later if earlier credits
are still waiting (one pulse per cycle). After a core reset the
``ORQ_DEPTH`` initial credits are sent in cycles R+17 to R+16+``ORQ_DEPTH``.

Ordered throughput
~~~~~~~~~~~~~~~~~~

One token with one sequence retires at most one ordered primitive per
rotation. The order table holds 256 unretired ordered primitives, so a stream
in which more than 1 primitive in 9 is ordered fills it, and the intake then
stalls to the retirement rate, unordered primitives included. One primitive
per cycle into all eight FIFOs holds for streams in which at most 1 primitive
in 9 is ordered and the engines return credits and send their requests at full
rate.

Run-retirement revision
~~~~~~~~~~~~~~~~~~~~~~~

In the run-retirement revision a token visit can release two requests of one
engine. When ordered primitives k and k+1 are both owned by engine N alone,
and k+1 has reached the ring master's prefetch window when k is loaded, the
token carries a pair mark with k. If the head of queue N carries k's tag and a
second request is queued behind it when the token reaches slice N, slice N
releases the head at edge t and the second request at edge t+1, without
comparing the second request's tag. The master then retires k and k+1
together. If only k is queued, slice N releases k alone and the master retires
k alone, and k+1 is released on a later visit as in the base.

At the ports a pair looks like two releases of engine N on consecutive edges:

.. list-table::
   :header-rows: 1

   * - Port or register
     - First release (k, edge t)
     - Second release (k+1, edge t+1)
   * - counter update
     - edge t+3
     - edge t+4
   * - ``eN_of_valid``, ``eN_of_data``
     - cycle t+5
     - cycle t+6
   * - ``eN_rq_credit``
     - cycle t+1, or later behind waiting credits
     - cycle t+2, or later behind waiting credits

The two offsets come back on the same ``eN_of`` port in tag order, k first,
and every engine still receives its offsets in the order of its requests.
Requests are still released in API order and at most one per cycle, and a
rotation still takes exactly 9 cycles. One request credit is returned for
every released entry, so a pair returns two. The master retires k and k+1 at
one edge when the token comes back, so ``RETIRED`` and the unretired count
move by 2 at the next edge.

A core reset between the two releases of a pair clears the second release with
the rest of the ordered state: the second request is not released and no
offset or credit is returned for it, as for every queued request. Disabling
engine N between the two releases does not stop the second release, because
the stations do not see the enables and the pair was fixed when k was loaded.

The revision's gain is measured on the single-owner ordered stream. In that
stream every box lies inside the tiles of one engine, so that engine owns
every ordered primitive, all engines are enabled, and the engines return
credits and send their requests at full rate. The revision then retires two
ordered primitives per rotation. The figure ``cycles_per_retired`` is
measured on this stream:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``cycles_per_retired``
   * - base
     - 9.0
   * - run-retirement, expected
     - about 4.5
   * - run-retirement, required
     - at most 6.0

Turning run retirement off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The run-retirement revision reads revision 2 in ``ID`` and has a ``CONTROL``
register at 0x018. Its bit ``RUN_RETIRE_OFF`` is 0 after a core reset, so run
retirement is on without a register write and a driver written for the base
keeps it on. Writing 1 makes the revision fall back to the base's ordering,
and writing 0 turns run retirement on again. You can write the bit at any
time, in mid-stream.

The master ANDs ``!RUN_RETIRE_OFF`` into the pair mark of every token that it
sends, both the tokens that it loads and the tokens that it passes on with
owners still to release. A passed token with its mark still set carries the
mask bit of its one owner, so nothing of its pair has been released, and the
owner then releases k alone after the base's tag check. A token whose pair was
already released comes back with its mark set and is retired by two as before.

Take a write of ``CONTROL`` that executes in the ``axi_clk`` cycle that starts
at edge A (see AXI4-Lite timing). The bit takes its new value at edge A+1, and
the write's response is on ``s_axi_bvalid`` from edge A+2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write of 1
     - Write of 0
   * - A+1
     - the bit is 1 from here (a read taken at A+2 or later returns it); a
       token that the master sends at this edge can still carry a pair mark
     - the bit is 0 from here (a read taken at A+2 or later returns it)
   * - A+2 (response)
     - no token that the master sends from here carries a pair mark
     - tokens that the master loads from here can carry a pair mark again;
       a token that it passes on keeps the mark that it came back with, which
       is 0
   * - A+2 to A+10
     - a pair marked before A+2 can still be released, its second request at
       edge A+10 at the latest, and retired by two, at edge A+10 at the latest
     -
   * - A+11 and later
     - every visit releases at most one request, after the tag check, and the
       master retires one primitive per returning token, as in the base;
       ``RETIRED`` and the unretired count still move by 2 at A+11 for a pair
       retired at A+10
     -

From edge A+11 until the next core reset the revision therefore follows the
base's rules at every port. The state at edge A+11 can still be one that only
the revision reaches, because pairs retired before it (a stray request
released in place of k+1 stays released, for example), but every later step
is the base's. If the driver writes 1 after a core reset and waits for the
response before it sends the first ordered primitive, no pair is ever marked,
and every port gives the base's trace for the same stimulus, cycle for cycle,
except reads of ``ID`` (revision 2 against 1) and ``CONTROL`` (1 against 0).
The base answers the same write OKAY and ignores it.

Resets and other requests in the same window:

- A core reset clears ``RUN_RETIRE_OFF`` with the rest of the core state, so
  run retirement is on again after it. The driver must write ``CONTROL``
  again after every core reset, before any ordered work. Revision 3 of the
  speed grade is the exception: there a core reset sets the bit (see below).
- A write whose core step falls in a core reset is dropped and answered
  SLVERR, as for every register, and the bit keeps its reset value 0.
- An AXI reset alone leaves the bit as it is. A write whose core step came
  before the AXI reset is applied at edge A+1 and takes effect as above,
  and its response is lost with the reset. Because the driver then cannot
  tell whether the write was applied, it must read ``CONTROL`` back after an
  AXI reset, before ordered work.
- An engine disable never acts on the ring. Disabled inside the window from
  A+1 to A+10, an engine still releases a pair marked before A+2 (as for a
  disable between the two releases of a pair), and the fallback is complete
  at edge A+11 all the same.
- A write of ``CONTROL`` whose ``wstrb`` is not 0b1111 is ignored and
  answered SLVERR.

Registers
---------

The registers sit behind a 32-bit AXI4-Lite slave with a 12-bit address. Bits
1:0 of the address are ignored. The register storage is in the ``core_clk``
domain, so it is reset by ``core_rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_01xx (base), 0x5044_02xx (run-retirement revision and speed
       grade), 0x5044_03xx (revision 3 of the speed grade)
     - bits 31:16 0x5044, bits 15:8 revision (1 in the base, 2 in the
       run-retirement revision and the speed grade, 3 in revision 3 of the
       speed grade), bits 7:0 ``ORQ_DEPTH``
   * - 0x004
     - ``ENABLE``
     - RW
     - 0x0000_00FF
     - bit N enables engine N; bits 31:8 read 0
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``ORDERED_IDLE``, bit 1 ``TABLE_FULL``, bits 15:8
       ``ALMOST_FULL`` of FIFO N
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - bit N ``TAG_ERROR`` of slice N; write 1 to clear
   * - 0x010
     - ``RETIRED``
     - RO
     - 0
     - ordered primitives retired, modulo 2^32; it moves one edge after the
       retirement, with the unretired count
   * - 0x014
     - ``ACCEPTED``
     - RO
     - 0
     - primitives taken at ``pa_*``, modulo 2^32
   * - 0x018
     - ``CONTROL``
     - RW
     - 0 (1 in revision 3 of the speed grade)
     - run-retirement revision only: bit 0 ``RUN_RETIRE_OFF``, bits 31:1 read
       0. In the base the address is free.
   * - 0x040 + 4r
     - ``OWNER_ROW[r]``
     - RW
     - (c + 3r) mod 8 at each column c
     - bits 3c+2:3c give the engine that owns tile column c of tile row r
       (r, c = 0 to 7); bits 31:24 read 0
   * - 0x080 + 4n
     - ``COUNTER[n]``
     - RW
     - 0
     - counter n (n = 0 to 31): a write sets it, a read returns its value

Reads of other addresses return 0 and answer OKAY. A write to them or to a
read-only register whose ``wstrb`` is 0b1111 is ignored and answered OKAY.
In the base this includes 0x018. A write whose ``wstrb`` is not 0b1111 is
ignored and answered SLVERR at every address.

``ORDERED_IDLE`` is 1 when no ordered primitive taken at ``pa_*`` is
unretired, whether it waits in the input buffer or has left it, and no release
is on its way to the counter unit, so every counter holds its final value for
that ordered work. It is 0 from the edge that takes an ordered primitive until
that primitive retires. ``TABLE_FULL`` is 1 when 256 ordered primitives are
unretired. ``ALMOST_FULL`` bit N is 1 when FIFO N holds 120 items or more.
``TAG_ERROR`` bit N is set when the token reaches slice N with N's mask bit
set and the head of queue N carries another tag. The bit is set at the edge
after the one at which the token enters slice N's station register.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave holds one write and one read at a time. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are registers. Outside reset,
``s_axi_awready`` is high when no write address is held, ``s_axi_wready``
when no write data are held, and ``s_axi_arready`` when no read is held or
waiting for its response. An AXI reset lowers all three at once, and they
follow that rule again from the first ``axi_clk`` edge after the AXI reset's
release edge (the second ``axi_clk`` edge after ``axi_rst_n`` rises). A core
reset lowers all three just after the second ``axi_clk`` edge after
``core_rst_n`` falls, and they follow that rule again from the second
``axi_clk`` edge after R. A transfer taken before they fall, whose core step
falls in the reset, is dropped (see Resets). AW and W may arrive together or
apart. A write executes in the ``axi_clk`` cycle that
starts at edge A when, after A, both its address and its data are held and
no write response is waiting. It is applied to the registers at ``core_clk``
edge A+1, and to a counter at edge A+2. Its response is on ``s_axi_bvalid``
from edge A+2. A read taken at edge A returns the registers as they stand in
cycle A, and is on ``s_axi_rvalid`` from edge A+2. A write accepted at edge A
and a read taken at edge A therefore meet with the read returning the value
from before the write.

Where requests meet
-------------------

- A register write that executes at edge A and a release at edge A-1 on one
  counter meet at the counter at edge A+2: the write is applied first and
  the release acts on the written value, so the counter
  holds the written value plus the amount and the offset returned is the
  written value. Against releases still in the pipes (released but not yet
  applied), the order of a counter write is free. To make it definite, wait
  for ``ORDERED_IDLE`` before you write a counter.
- An AXI write and read of one register: see AXI4-Lite timing.
- An engine disabled with owned ordered primitives outstanding: disabling
  engine N takes effect for box tests two edges after the write. Work items
  already in its FIFO are still delivered, and ordered primitives whose mask
  already holds N still wait for N's requests. Before you stop engine N, let
  it take every item left in its FIFO and answer every ordered one. A FIFO
  left with 120 items or more stalls the intake for every engine, and an
  unanswered ordered item stops ordered retirement.
- A request whose tag the token never carries: it blocks its queue. When the
  token next reaches that slice with the slice's mask bit set, ``TAG_ERROR``
  is set and nothing is released. Ordered retirement stops, the order table
  fills and the intake stalls until a core reset.
- The ``ERROR`` clear and a new tag error in one cycle: the new error wins.
- In the run-retirement revision, a request whose tag the token never carries,
  queued second behind request k of a pair: it is released in place of k+1,
  without a tag check. Its counter is updated, its offset is returned on
  ``eN_of``, and k and k+1 retire. Engine N's own request for k+1 then heads
  queue N, and the next token that reaches slice N with N's mask bit set
  carries another tag, so ``TAG_ERROR`` bit N is set and nothing is released.
  Ordered retirement then stops as for any request whose tag the token never
  carries. If no later token carries N's mask bit, nothing is reported. This is
  the revision's one difference from the base in this list.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer in its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - every core flop: intake and tags, FIFOs and credits, queues, the ring,
       the order table's pointers, counters, the register storage
     - the AXI handshake state (transfers in progress complete, see below)
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - the AXI handshake state: held addresses and data, responses
     - every register and all core state

While the core domain is in reset, ``pa_ready`` and every ``eN_rq_credit``
are low, falling at once when ``core_rst_n`` falls, and ``eN_wk_credit``,
``eN_rq_valid`` and ``pa_valid`` are ignored. That fall between edges needs
the engines' link state to be reset with ``core_rst_n``, and it loses nothing
of the geometry source's that a core reset would keep, because a core reset
discards what the intake holds. The three AXI ready outputs are low while
``axi_rst_n`` is low, and in a core reset from the second ``axi_clk`` edge
after ``core_rst_n`` falls until the second ``axi_clk`` edge after R (see
AXI4-Lite timing), so the AXI master, which stays out of a core reset, sees
every handshake at an ``axi_clk`` edge. A write or read that executes in an
``axi_clk`` cycle in which the core domain is in reset at its ``core_clk``
step is dropped and answered SLVERR (a read returns 0). A
write that executes at edge A is applied at A+1 even when an AXI reset is
asserted in cycle A, and its response is lost with the reset.

Speed grade of 1.125 GHz
------------------------

The speed grade ``primdist-fast`` of release 1.2 is the run-retirement
revision of release 1.1 built for a ``core_clk`` of 1.125 GHz. Every port
and register behaves as in that revision, cycle for cycle, and ``ID`` reads
revision 2. Wherever this page names the run-retirement revision, the speed
grade is meant too. Only the clocks change, and the port budgets stay in
picoseconds, so they take a larger share of the shorter cycle.

.. list-table::
   :header-rows: 1

   * - Clock or port group
     - Base and revision
     - Speed grade
   * - ``core_clk``
     - 1066.67 ps (937.5 MHz)
     - 888.89 ps (1.125 GHz)
   * - ``axi_clk``
     - 2133.33 ps (468.75 MHz)
     - 1777.78 ps (562.5 MHz)
   * - scan shift, both clocks
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - input and output delay, ``eN_*``
     - 530 ps
     - 530 ps
   * - input and output delay, ``pa_*``
     - 430 ps
     - 430 ps
   * - input and output delay, ``s_axi_*`` (against ``axi_clk``)
     - 750 ps
     - 750 ps

The delays count from the mean clock arrival at the block's port registers.
The reset minimum low times are given in cycles, so ``core_rst_n`` must be
low for 4 ``core_clk`` cycles of the grade's clock (3.56 ns). The AXI
readies follow a core reset at ``axi_clk`` edges and fall at once in an AXI
reset, and ``pa_ready`` and the request credits fall at once in a core
reset, as in the revision.

The testbench runs unchanged on the grade's RTL with a ``core_clk`` of
0.88889 ns, and all 12 of its runs pass with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade
     - Limit
   * - ``rotation_cycles``
     - 9
     - at most 9
   * - ``visible_cycles``, at an idle port when the intake does not stall
     - 7
     - at most 8
   * - ``broadcast_rate_pct``
     - 100
     - at least 100
   * - ``cycles_per_retired``, single-owner stream
     - 4.5 (7.8 with random owners)
     - at most 6.0

Revision 3 of the speed grade
-----------------------------

Revision 3 (``primdist-fast-eco``) is the speed grade with two changes, made
in metal on the grade's layout:

- ``RUN_RETIRE_OFF`` is 1 after a core reset, so the grade orders exactly as
  the base until the driver turns run retirement on.
- ``ID`` reads revision 3 (0x5044_03xx).

Everything else is as in the speed grade. The bit is written as before, and
a write of 0 or 1 takes effect at the edges given under Turning run
retirement off, in mid-stream too. A core reset now sets the bit with the
rest of the core state, a write whose core step falls in a core reset is
dropped and answered SLVERR with the bit left at 1, and an AXI reset alone
still leaves the bit as it is.

From the end of a core reset until the first write of 0 that executes,
every port of revision 3 gives the base's trace for the same stimulus,
cycle for cycle, whatever ordered work arrives from the first cycle after
the reset. Only reads of ``ID`` (3 against 1) and ``CONTROL`` (1 against 0)
differ. A read of ``CONTROL`` that executes in the first ``axi_clk`` cycle
whose core step is out of reset returns 1.

To turn run retirement on, the driver writes 0 to ``CONTROL`` with ``wstrb``
0b1111 after every core reset and waits for the response before it counts
on paired retirement. Ordered work may flow before and during the write.
From edge A+2 of the write (see Turning run retirement off) the master can
mark pairs again, and from then on revision 3 behaves as the speed grade
with the bit cleared. The single-owner stream then retires a primitive in
about 4.5 cycles again (at most 6.0 required). A later core reset sets the
bit again, so the base's ordering is back after every core reset until the
driver writes 0 once more.

.. list-table::
   :header-rows: 1

   * - Figure
     - After a core reset, no write
     - After a write of 0
   * - ``ID`` bits 15:8
     - 3
     - 3
   * - ``CONTROL``
     - 0x0000_0001
     - 0x0000_0000
   * - ``cycles_per_retired``, single-owner stream
     - 9.0 (base)
     - about 4.5, at most 6.0


Speed grade of the compact derivative
-------------------------------------

``primdist-compact-fast`` of release 1.5 synthesizes the grade's sources
unchanged and takes the grade's constraints, so every port and register
behaves as in the speed grade above, cycle for cycle, with the same clocks
and port budgets, and ``ID`` reads revision 2. Only its tile differs, and
the tile is not seen at the ports. The testbench runs unchanged on its
sources at 0.88889 ns and gives the grade's figures: 9 rotation cycles,
7 visible cycles at an idle port when the intake does not stall, a broadcast rate of 100% and 4.5 cycles per retired
primitive on the single-owner stream (run 39).
