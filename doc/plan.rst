Primitive distributor specification
===================================

The primitive distributor (``primdist``) feeds the eight shader engines of the
GPU. It takes one primitive descriptor per cycle from geometry assembly, gives
it a sequence tag, tests its screen box against each engine's tiles and writes
a work item into the work FIFO of every engine that owns part of the box.
Ordered primitives are also entered in an order table. A token circulates
through one hop station per engine and releases the engines' ordered requests
to the counter unit in API order. The block is one flat level in ASAP7 at
937.5 MHz, with about 26,000 synthesized cells (about 34,000 placed
instances) and ten ``fakeregfile_128x64`` macros (128 words of 64 bits, one
read and one write port). The run-retirement revision and its speed grade
at 1.125 GHz are patches on these sources (sections Run-retirement revision
and Speed grade of 1.125 GHz). The grade carries spare cells, and its
revision 3 is a change in metal alone on the grade's layout (section
Spare cells and revision 3 of the grade).

What the ports and registers show is specified in the interface page
(Primitive distributor interface). This page gives the structure behind it,
stage by stage, and the floorplan and clocking. The floorplan's sizes are
derived in the floorplan page.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``intake``
     - ``u_intake``
     - input buffer, sequence tags, tile masks, table ordinals, stalls
   * - ``spine``
     - ``u_spine_west``, ``u_spine_east``
     - two registered broadcast stages to slices 0 to 3 and 4 to 7
   * - ``slice``
     - ``g_slice[N].u_slice``
     - box test, work FIFO (``u_fifo``), credit counter, request queue
       (``u_queue``), hop station (``u_station``), release and offset pipes
   * - ``ring_master``
     - ``u_master``
     - ninth ring stage, token reload, prefetch window, retirement count
   * - ``order_table``
     - ``u_table``
     - table writer and two macro banks of tag and owner mask
   * - ``counter_unit``
     - ``u_counter``
     - 32 counters of 32 bits, one read-modify-write per cycle
   * - ``regs``
     - ``u_regs``
     - AXI4-Lite slave, register storage, configuration to the slices
   * - wrappers
     -
     - ``sram_1r1w`` (macro), ``clock_gate`` (ICG with test enable),
       ``reset_sync``, ``sync_bit``

``ORQ_DEPTH``, the request queue depth of each slice, is the size parameter
(planned 4, accepted 2 to 8). It is set to 8, the largest accepted value.
The first estimate of about 50,000 instances did not hold: trial synthesis
gave 21,444 cells at depth 4 and 25,898 at depth 8, because the FIFOs and the
order table are in the macros and the rest is mostly registers at about 2.8
cells each (record Trial synthesis and the size parameter). The planned size
is therefore about 26,000 synthesized cells and about 34,000 placed
instances with scan flops, clock tree, hold buffers and taps, at
``ORQ_DEPTH`` = 8. Nothing is padded or left out to reach a count. Every
other size is fixed: 8 slices, FIFO depth
128, table depth 256, 32 counters. Neither the broadcast rate nor the rotation
depends on ``ORQ_DEPTH``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1066.67 ps (937.5 MHz, one thirty-second of the 30 Gb/s GDDR7 pin rate)
     - everything except the AXI4-Lite front end
   * - ``axi_clk``
     - 2133.33 ps (468.75 MHz)
     - AXI4-Lite handshake and response registers

The two clocks come from one generator and are edge-aligned. Paths between
them are timed as one ``core_clk`` period in both directions and are not
asynchronous crossings. The ``axi_clk`` tree is balanced to the mean insertion
delay of the ``core_clk`` tree.

Each domain has a ``reset_sync`` of two asynchronous-clear flops. The reset
asserts at once and is released at the second clock edge after the input
rises. Every other flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset. Data registers have no reset. Their valid bits
and all control state do. ``pa_ready`` and ``eN_rq_credit`` are a register
ANDed with the core domain's synchronized reset, so they fall as soon as the
reset is asserted; their partners' link state is reset with ``core_rst_n``.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are a register ANDed
with the AXI domain's synchronized reset, which also resets the AXI master,
and with the core domain's synchronized reset brought to ``axi_clk`` by the
register block's bit synchronizer (``sync_bit``, instance ``u_regs.u_sync``),
because the register storage is in the core domain and the AXI master stays
out of a core reset. A core reset therefore lowers the readies just after
the second ``axi_clk`` edge after it is asserted and raises them just after
the second ``axi_clk`` edge after its release edge. ``sync_bit`` holds two
``axi_clk`` flops without a reset: the first may go metastable at the
asynchronous assertion, and the second gives it an ``axi_clk`` cycle; the
release is a timed path between the two related clocks.

Every synchronizer is behind a wrapper: ``reset_sync`` for the two reset
inputs (``u_core_reset``, ``u_axi_reset``) and ``sync_bit`` for a bit
brought into another domain (an instance named ``u_sync``). The layout flow
finds them by these instance names: their flops stay plain, and no scan
chain passes through, starts or ends on them. ``make check-sync`` and
``make check-sync-final`` (with a level's suffix) hold every register that
another domain's reset synchronizer reaches through logic alone, and the
stage after it, to those rules on each level's placed and final netlists.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 1066.67 ps, ``axi_clk`` 2133.33 ps
     - ``scan_en`` = 0
   * - ``shift``
     - both clocks at 10 ns (100 MHz)
     - ``scan_en`` = 1

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 32 ps
of setup and 8 ps of hold uncertainty and 5% OCV. The macro has only a
typical view, so it is timed at every corner with a 10% derate, and every
figure that rests on it is an estimate.

Primitive pipeline
------------------

Edges are counted from the edge E at which the descriptor is taken. With
nothing stalled the primitive moves one stage per edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work done in the cycle before
   * - E
     - input buffer (two entries)
     - handshake
   * - E+1
     - intake register
     - stall test, tag and ordinal, tile masks
   * - E+2
     - spine A (west and east)
     - broadcast
   * - E+3
     - spine B
     - broadcast
   * - E+4
     - slice box-test register
     - box test against the slice's ownership mask and enable
   * - E+5
     - FIFO macro write, hit return register
     - write address and data from the box-test register
   * - E+6
     - FIFO macro read, table writer's hit register
     - read when the FIFO is not empty and a credit is held
   * - E+7
     - ``eN_wk_*`` output register, order table macro write
     - macro read data, ``{tag, mask}`` at ordinal k
   * - E+8
     - table read by the master (earliest)
     - ordinal k is written
   * - E+9
     - prefetch window (earliest)
     - macro read data

The intake computes, from the descriptor at the head of its input buffer, the
tile column mask and row mask. The column mask has bit c set when some
covered tile column is c modulo 8. When the box covers 8 or more columns every
bit is set. Otherwise it is a run of ``x_max[15:6] - x_min[15:6] + 1`` bits
starting at bit ``x_min[8:6]``, wrapping at 8. The row mask is built the same
way. An empty box gives two zero masks. The spine carries the two masks and
the 64-bit work item.

Each slice holds a registered 64-bit ownership mask (bit 8r+c set when
``OWNER_ROW[r]`` names the slice at column c) and its enable bit, copied every
cycle from the register storage. The box test is the OR over the 64 tiles of
ownership AND row mask AND column mask, ANDed with the enable.

Work FIFO
~~~~~~~~~

Each slice has a 128-entry FIFO in one macro, with 7-bit write and read
pointers and an 8-bit count. A hit writes the item at the write pointer. The
read side reads when the count after the last edge is at least 1 and the
credit counter is at least 1, so a word is never read in the cycle it is
written. The credit counter counts up on each registered ``eN_wk_credit``
pulse and down on each read. The almost-full flag is a register set when the
count after an edge is 120 or more. The intake sees the OR of the eight flags
one edge later and stops issuing. The round trip from a write to the intake's
stall is five primitives (issued at the five edges before the stall takes
effect), so the FIFO holds at most 125 items and never overflows. An
assertion in the slice checks that.

Request queue and hop station
-----------------------------

The request input register takes ``eN_rq_valid`` and ``eN_rq_data`` at the
port edge. The next edge pushes the request into a queue of ``ORQ_DEPTH``
registers. The queue exposes its head and its second entry. The hop station is
one register of the token ring, ``{valid, tag, mask}``. At each edge it loads
the token from the previous station (slice N-1, or the master for slice 0).
When the incoming token is valid, has mask bit N set and the queue head is
valid with the token's tag, the station releases the head: the head is popped
at that edge, the request enters the release pipe, and mask bit N is cleared
in the outgoing token. When the incoming token is valid with bit N set and the
head is valid with another tag, the station flags a tag error and passes the
token unchanged. Otherwise the token passes unchanged.

Each slice counts pending request credits, starting at ``ORQ_DEPTH`` after a
core reset, and adds one for each release. From 16 edges after the reset
release edge it sends one pending credit per cycle through its credit output
register.

Ordering
--------

The ring is nine registers in a loop: stations 0 to 7 and then the master's
register. Every register loads the previous one at every edge, so the token
never waits and a rotation is exactly 9 cycles. Exactly one token exists. The
master keeps a phase counter modulo 9, which is 8 in cycle R (the reset
release) and counts up by one every cycle. In every cycle in which the phase
is 8 the master's input (the register of station 7) holds the token, and in
every other cycle it holds an idle slot. The master writes idle slots as
invalid, so the eight idle slots stay invalid for ever, and it reloads only
the slot that brings the token back.

The master's register and its busy flag (an entry is on the ring) follow these
rules in a cycle with phase 8, where T is the incoming token:

1. If busy and T's mask is not empty, T passes unchanged.
2. Otherwise, if busy, T's entry is retired. Then, if the window head has a
   non-empty mask, it is loaded (valid, its tag and mask), popped, and busy is
   set. If the window head has an empty mask it is retired and popped, and the
   token leaves invalid. If the window is empty the token leaves invalid. Busy
   is cleared in both of these cases.

In a cycle with another phase, the master writes an invalid slot, and if busy
is clear and the window head has an empty mask, it retires and pops that
head. The master can therefore retire two entries at one edge. It sends the
number it retired to the intake through a register, and the intake subtracts
it from its unretired count at the next edge.

The prefetch window holds four entries. The master reads ordinal ``rd`` from
bank ``rd[0]`` at word ``rd[7:1]`` when the written count after the last edge
is above ``rd`` and the window's entries plus the read in flight are fewer
than four. Its data enter the window one edge after the read. Because the
written count moves at the write edge and the read follows at a later edge, a
word is never read in the cycle it is written, and the macro's
read-during-write behaviour is never used.

In the base only the window's head is read, and three entries would give the
same port traces, because entry k is present by the time it becomes the head.
The fourth entry is there for the run-retirement revision. There a pair takes
two entries out of the window in one visit, and the load that follows reads
entries 1 and 2, so with three entries the entry behind a new pair can still
be missing at the load, and that pair is then retired one entry at a time. A revision
with three entries fails the directed case of the ``single_owner`` run.

The intake gives an ordered primitive the next ordinal k (mod 256) and stalls
an ordered head while 256 are unretired. The table writer receives ``{k,
tag}`` from the intake through its own pipe and the eight hit bits from the
slices through equal-length pipes, and writes ``{tag, mask}`` into bank k[0]
at word k[7:1] (tag in bits 15:0, mask in bits 23:16). Its written count then
moves on by one.

Tags wrap at 65536, which is harmless because at most 256 ordered primitives
are in flight and a station matches only its queue head and only with its
mask bit set.

One token with one sequence limits retirement to one ordered primitive per
rotation, 1 in 9 cycles. The table absorbs bursts of up to 256 ordered
primitives, but a stream whose ordered share stays above 1 in 9 fills it, and
the intake then stalls to the retirement rate. The sustained workload uses 1
ordered primitive in 10 and reports the retirement rate beside the broadcast
rate.

Counter unit
------------

A release at edge t enters the station's release pipe register, moves to a
middle register at t+1 and into the counter unit's input register at t+2. The
eight pipes have the same depth, so requests arrive in release order and are
merged by one-hot OR, with the source engine kept as a one-hot vector. At
t+3 the counter unit reads the counter, applies the operation with a
log-depth adder and writes it back, and registers the value before the
operation as the offset. The offset moves through one pipe register at t+4
and reaches engine N's output register at t+5.

The counter unit has one update port. Register writes reach it through a
register in ``regs`` and are applied one edge after the register storage is
written. When a register write and a release meet on one counter, the release
acts on the written value, so the offset is the written value and the counter
ends at the written value plus the operation.

``ORDERED_IDLE`` in cycle c is 1 when the unretired count after edge c is 0
and no release pipe, middle register or counter input register holds a valid
request after edge c.

Registers and the AXI4-Lite side
--------------------------------

The AXI side holds one write (address and data registers) and one read. A
toggle register on ``axi_clk``, reset by neither reset, flips at every
``axi_clk`` edge. A ``core_clk`` register copies it at every core edge, so the
two differ exactly in the core cycle that starts at an ``axi_clk`` edge. That
core cycle is the one in which a write is applied (at the next core edge) and
in which read data are sampled into a core register, which the AXI side
copies at the following ``axi_clk`` edge. The phase does not depend on which
parity of ``core_clk`` a core reset was released on. Each accepted write
gives exactly one core write strobe.

The register storage drives a configuration bus to the slices (ownership masks
and enables, copied into each slice's own registers every cycle) and a write
port to the counter unit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macros
     - Contents
   * - work FIFOs
     - 8
     - 128 work items of 64 bits each
   * - order table
     - 2
     - 256 entries ``{tag, mask}``, even ordinals in bank 0, odd in bank 1

Every macro sits behind ``sram_1r1w``. The ``wmask_in`` pins are tied high.
The read port's data appear after the read edge and are registered at the
next edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - acceptance to ``eN_wk_valid`` at an idle port
     - 7 cycles of the allowed 8
   * - token rotation
     - 9 cycles, always
   * - intake rate
     - one primitive per cycle into all eight FIFOs while the engines return
       credits at full rate and at most 1 primitive in 9 is ordered
   * - ordered retirement
     - one per rotation
   * - FIFO space
     - almost-full at 120, five items in flight, no item dropped
   * - instances
     - about 26,000 synthesized cells and about 34,000 placed instances at
       ``ORQ_DEPTH`` = 8 (the first estimate was about 50,000)
   * - placed timing at SS with scan flops, clock gates, OCV and uncertainty
     - within 5% of 1066.67 ps at the trial netlist, met at sign-off
   * - SLVT
     - at most 35% of cells
   * - static IR drop
     - 2% per rail with 3 mW per macro
   * - layers
     - signal M1 to M7, power straps M8 and M9 above the M1/M2 rails

Clock and power structure
-------------------------

``core_clk`` enters at the south edge. The plan was a placed trunk to the
centre and the bands, with the tree builder below it. Built that way, the
tree builder took the trunk's tap nets and every gated net as separate roots
and balanced none of them against the others, which spread the registers
over 210 ps (record First routed layout). The tree as built is therefore
the tree builder's own, from the port, with its skew bounded to 30 ps and
every gated net of the 142 clock gates listed to it, so that the gated
branches are balanced against the free ones. At sign-off (run 8) the
registers of ``core_clk`` see a mean insertion delay of 219.8 ps at SS with
61.7 ps of spread, derates included, and the port registers lie within
10.6 ps of the mean. Port registers sit on ungated leaves. The macros'
clock pins are taken off ``core_clk`` before the tree is built and hung on
the register tree afterwards, through a buffer near each macro. ``axi_clk``
is delayed at its port toward the mean insertion delay of ``core_clk`` at SS,
as far as the buffer sizes allow (232.7 ps against 219.8 ps as routed). Clock gates are
instantiated through ``clock_gate`` for the descriptor pipes, FIFO data
registers, queues and
counters, with their test enable on ``scan_en``.

The power grid has M1/M2 rails, sparse via stacks and an M8/M9 mesh, fed at
the bump positions given in the integration notes. The macro's typical view
charges about 5 mW per macro at 937.5 MHz on its clock pins, so power and IR
use a run-time copy of the view without that energy, and each macro counts at
exactly the specified 3 mW.

Run-retirement revision
-----------------------

The run-retirement revision lets a token holder that alone owns the next
ordered primitive, with that request already queued, retire both in one
visit. The base is built so that this stays small: the prefetch window already
holds k+1, each queue exposes its second entry, and the hop registers have room
beside them. The revision is a patch on the frozen base sources and changes
only the hop stations, the ring master and the ring wiring between them. No
port of the block changes.

Token
~~~~~

The token gains one bit, ``next_sole``, so each of the nine ring registers has
one more flop.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``valid``
     - 1
     - the slot holds the token
   * - ``tag``
     - 16
     - sequence tag of entry k
   * - ``mask``
     - 8
     - owners of k whose requests are not yet released
   * - ``next_sole``
     - 1
     - the one owner of k also owns k+1 alone, and k+1 was in the window when
       k was loaded

``next_sole`` is 0 in every invalid slot. The stations AND it with the
incoming valid bit, and the master writes it only with a load or with the
token it passes on.

Master
~~~~~~

When the master loads entry k from window entry 0, it sets ``next_sole`` when
k's mask is one-hot, window entry 1 is present and its mask equals k's. An
entry k+1 that reaches the window after the load gives no pair.

In a cycle with phase 8, a token that comes back with an empty mask and
``next_sole`` set is a pair back. The master then retires k and k+1 in that
cycle, so the count sent to the intake is 2. Entry k+1 is the window head and
is owned, so the base logic pops it at that edge. The next token is loaded from
window entry 1 instead of entry 0, through a 24-bit multiplexer on the tag and
mask inputs of the master's ring register, and its ``next_sole`` is computed on
window entries 1 and 2 (entry 2 present). Because the window shifts by one
entry per edge, the loaded entry is popped one edge later by a deferred pop,
one flop with a synchronous reset that is ORed into the window's pop. If
window entry 1 is absent or has an empty mask, nothing is loaded: the token
leaves invalid, busy is cleared, and empty-mask entries are then retired as in
the base.

In the rules of section Ordering, rule 1 passes ``next_sole`` with the token,
and rule 2 applies when the returning token has ``next_sole`` clear. In every
other phase the master still writes an invalid slot.

Station
~~~~~~~

A station that releases its head keeps ``next_sole`` in its outgoing register
only when its queue's second entry is valid in that cycle, so the outgoing bit
is the incoming valid AND the incoming ``next_sole`` AND (no match OR second
entry valid). A station that does not match passes the bit unchanged. The
flop has no reset of its own, because it loads 0 at the first edge after the
valid flops are reset.

A station that has kept the bit releases its second entry one cycle later,
when that entry has become the queue head. The second release is the
station's release pipe valid AND ``next_sole`` in its own outgoing register
AND the queue's head valid, so no pair flag is kept per station. The head is
always valid in that cycle. The term is kept because the base's queue logic
takes every pop with a valid head, and the gate change is proved equal to
this RTL in every state, reachable or not. It goes through the same release pipe,
pops the queue and returns a request credit like the first. It has no tag
check, and the mask bit is cleared by the first release only.

A pair at station N is released at edges t and t+1. In cycle t, between the
two, the token reaches station N+1 with an empty mask, so no other station
releases at edge t+1 and the counter unit still sees at most one release per
cycle. The
rotation stays exactly 9 cycles, because every ring register still loads the
previous one at every edge.

On a stream in which one engine owns every ordered primitive and keeps its
requests queued ahead of the token, every visit retires a pair, so retirement
rises from one to two ordered primitives per rotation. The measured figure is
given in the interface page (Primitive distributor interface, section
Run-retirement revision).

A core reset clears the ring, the release pipes and the deferred pop, so a
second release that is still due is dropped with the rest of the ordered
state. Disabling an engine does not reach the stations, because a mask holds
only engines that were enabled when its entry was written.

Size
~~~~

The revision adds 10 flops, the 9 ``next_sole`` ring bits and the deferred
pop, and about 130 cells. Each station adds about 5 cells for its bit and its
second release. The master adds the rest: two one-hot tests with mask
comparisons, the 24-bit multiplexer, and the pair-back, busy and retirement
count logic. No flop is kept per station for a pair.

Driver controls
~~~~~~~~~~~~~~~

Release 1.1 of the revision lets the driver tell the two revisions apart and
fall back to the base's ordering. ``ID`` bits 15:8 read 2, and a ``CONTROL``
register at 0x018 holds one bit, ``RUN_RETIRE_OFF`` (Primitive distributor
interface, section Turning run retirement off). The base decodes words 0 to 5,
16 to 23 and 32 to 63, so word 6 is free there and the revision's decode only
adds it. The bit is off-polarity and reset to 0 by ``core_rst_n``, so the
revision's measured results hold from reset without a write.

The bit is one flop in ``regs``, on the register storage's clock leaf and in
its scan chain. ``ID`` is a folded constant in the base netlist, and bit 9 has
no ``ID`` term there, so the new revision number needs gates on the read path
(``ID`` select into bits 8 and 9 of the read data) rather than a change of
tie cells. The read of word 6 adds one AND term into bit 0.

The master ANDs ``!RUN_RETIRE_OFF`` into the D input of its ``next_sole``
flop, which covers loads, the load after a pair back and passed tokens alike.
Gating only the loads would leave a passed token with its mark for as long as
its one owner stalls, and that owner would release a stray second request
without a tag check long after the fallback (the design review, finding D3).
The master compares ``next_sole`` coming back from station 7 ungated, so a
pair that was released before the write is still retired by two.

The bit's path runs from ``regs`` in the south centre to the master in the
north centre, about 60 to 100 um, with a full ``core_clk`` cycle and no
register in between. A few buffers on that wire leave it far inside the
cycle.

The change adds one flop and about 10 to 15 cells to the run-retirement
revision: the ``ID`` gates, the write decode and the flop's hold multiplexer,
the read term, one gate at the master and the buffers on the wire.

Speed grade of 1.125 GHz
------------------------

A chip built with 36 Gb/s GDDR7 runs the memory fabric's generator, and with
it ``core_clk``, at one thirty-second of the pin rate, which is 1.125 GHz.
Release 1.2 adds a speed grade for such chips, the level ``primdist-fast``.
It has the function of the run-retirement revision of release 1.1 (``ID``
revision 2, ``CONTROL.RUN_RETIRE_OFF``) and is implemented afresh from RTL
to GDS at the faster clock. The base and the revision keep their RTL,
scripts and layouts, so releases 1.0 and 1.1 rebuild as recorded.

.. list-table::
   :header-rows: 1

   * - Clock
     - Base and revision
     - Speed grade
   * - ``core_clk``
     - 1066.67 ps (937.5 MHz)
     - 888.89 ps (1.125 GHz)
   * - ``axi_clk``
     - 2133.33 ps (468.75 MHz)
     - 1777.78 ps (562.5 MHz)
   * - both clocks in scan shift
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)

The grade fills the same tile of the chip. Its outline and notch, pin sides
and pin order, the ten macros and their places, the layers and the bump map
are the base's. The port budgets stay in picoseconds (530 ps on the engine
links, 430 ps on the primitive input and 750 ps on AXI4-Lite), because the
spine repeaters, geometry assembly and the AXI fabric do not get faster with
the clock. The uncertainties (32 ps for setup, 8 ps for hold), the 5% OCV,
the SLVT share of at most 35% and the static drop of 2% per rail are also
unchanged. The specified 3 mW per macro is an SRAM's power at 937.5 MHz, so
the grade counts 3.6 mW per macro. Every port behaves as in the revision,
cycle for cycle, with the same register map and ``ID``.

Sources
~~~~~~~

The grade's RTL is a patch on the revision's patched sources, applied to a
copy in the way that the revision's patches are applied to the base.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - RTL
     - the revision's patched copy (``build/eco/src``, made from ``rtl/``
       and ``eco/*.patch``) with ``fast/rtl.patch`` applied, made in
       ``build/fast/src`` by ``make fast-src`` (``fast/fast.mk``)
   * - design description
     - ``fast/design.json``
   * - constraints
     - ``constraints/func_fast.sdc``, with the core period given as
       888.885 ps, and ``constraints/shift.sdc``
   * - flow settings
     - ``flow/primdist-fast/setup.tcl``, which sources the base's
       settings and changes what differs
   * - flow scripts
     - the grade's own floorplan, clock tree, routing and timing ECO
       scripts and the clock steps they share (``sync_clock.tcl``),
       with links to the base's placement, report, final stage and bump
       scripts
   * - sign-off configuration
     - ``signoff/primdist-fast.toml``, which includes the specification's
       limits (``signoff/primdist-fast.limits.toml``) and the base's bump
       map (``signoff/primdist.power.toml``)
   * - build folder
     - ``build/fast/``

The testbench is not changed for the grade. The revision's bench (``tb/``
with ``eco/bench.patch`` and ``eco/bench_control.patch``) runs on the
grade's RTL with a clock of 0.88889 ns. Every timing fix is therefore a
retiming or restructuring inside a unit that keeps its latency at every
port.

Failing paths at the new clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade was planned on the revision's ECO layout of the release 1.1
rebuild, timed with its sign-off parasitics (func, SS) at 888.89 ps. Of
its 20,010 endpoints, 1,131 have less than 177.8 ps of slack at
1066.67 ps and would fail at the new clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst at 1066.67 ps
     - Same layout at 888.89 ps
     - Cause
     - Planned fix
   * - counter unit
     - 691
     - +108.1 ps
     - -69.7 ps
     - captured request, 32-to-1 select, write bypass, add and write-back,
       about 860 ps, of which the index decode takes about 245 ps
     - decode the release's counter index one-hot ahead of the capture
       register, keeping the write bypass in its cycle (finding G3)
   * - intake
     - 157
     - +80.2 ps
     - -97.6 ps
     - ``pa_valid`` drives the load enable of 112 skid bits, behind the
       430 ps budget
     - load the skid registers from registered state alone, so that
       ``pa_valid`` reaches only the count and ready flops
   * - slices
     - 242
     - +106.3 ps
     - -71.5 ps
     - hop 3 to 4 into station 4's match and the pop of its queue
     - prepare the match a cycle ahead and drive the pop from few gates,
       with the hop kept at one cycle (finding G2)
   * - ring master
     - 1
     - +89.0 ps
     - -88.8 ps
     - hop 7 to master into the next-sole-owner mark
     - compare window entries k and k+1 a cycle ahead (finding G2)
   * - register block
     - 29
     - +83.5 ps
     - -94.3 ps
     - AXI-side read word to the core-side read data, with the ``ID`` and
       ``CONTROL`` terms
     - decode ``s_axi_araddr`` one-hot at the address edge and keep the
       data sample at the next edge (finding G3)
   * - ``s_axi_*ready``
     - 3
     - +111.8 ps
     - -66.0 ps
     - core reset synchronizer through a gate to the outputs
     - bring the core reset to ``axi_clk`` through the bit synchronizer
       ``u_regs.u_sync``, so that the outputs start at ``axi_clk`` flops
       (findings G1, M1 and M3)
   * - ``eN_rq_credit``
     - 8
     - +135.8 ps
     - -42.0 ps
     - reset gate and logic behind the output
     - as for the readies (finding G1)

That layout was synthesized and repaired for 1066.67 ps. A trial synthesis
and placement of the revision's RTL, unchanged, at 888.89 ps came within
12.7 ps of the period, and only the three AXI readies failed. Routed, the
trial came within 35.3 ps, again at the readies. The next groups on the
routed trial were these.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack, routed trial
     - Worst path
   * - intake
     - +16.6 ps
     - ``pa_valid`` to the skid registers
   * - ``eN_rq_credit``
     - +28 ps
     - core reset synchronizer to the output
   * - slices
     - +32 ps
     - input path from ``eN_rq_valid``, not the 3-to-4 hop
   * - register block
     - +62 ps
     - read word to the core-side read data
   * - counter unit
     - +82 ps, and +25 ps on a later placement
     - captured request through the select and add to a counter
   * - ring master
     - over +100 ps
     -

A netlist synthesized and placed for the new clock therefore meets in
every group but the readies. The planned restructurings of the slices'
pair-release pop, the master's next-sole-owner mark and the register
block's read decode were not made, because each of these groups meets
without them. The intake and the counter unit were changed, the intake
because it came next after the readies and the counter unit because its
margin fell to 25 ps on a later placement. ``eN_rq_credit`` needed no change.

RTL changes
~~~~~~~~~~~

``fast/rtl.patch`` changes three files. No port changes its cycle.

In the intake, the head and second skid registers load the input whenever
their slot is free, whether or not a descriptor arrives. ``pa_valid`` then
reaches only the count and ready flops. A slot that is loaded without a
descriptor is not counted, and nothing reads it. The count of accepted
primitives forms its increment from the count alone, and ``pa_valid`` only
selects it. The count, ready and issue logic is unchanged, so ``pa_ready``,
the issue edges and ``ACCEPTED`` are those of the revision.

In the counter unit, the release's counter index is decoded one-hot ahead of
the capture register, under the same clock gate, so the release cycle
selects its counter by an AND-OR and each counter's release hit is one bit
of the captured vector. The write bypass still compares the register
write's index with the captured index in the release cycle, so a write that
meets a release on one counter is applied first, exactly as before.

Ready outputs at reset
~~~~~~~~~~~~~~~~~~~~~~

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` follow the core
reset through the register block's bit synchronizer ``u_regs.u_sync``, as
in every level (section Clocks, resets and modes). The core reset
synchronizer therefore reaches the readies only through a full ``core_clk``
to ``axi_clk`` path to the first flop, and the outputs start at ``axi_clk``
flops. The reset
synchronizers are placed in the register block's region, at the AXI pins.

Timing ECO stage
~~~~~~~~~~~~~~~~

The grade's layout ends with a timing ECO stage
(``flow/primdist-fast/eco.tcl``, ``make fast-eco``) on the routed layout
(``6_final``). It repairs setup and hold at
SS and FF on the global routes with the unchanged cells locked in place,
routes again the nets that changed, fills the rows and writes
``build/fast/pnr/7_eco``. That is the grade's final layout, which sign-off
reads.

Area, thresholds and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan takes the base's outline rather than sizing one from the
netlist. The starting utilization after the scan swap may reach 46.5% at
most, which leaves about 128 um2 of cell area over the base (finding G4).
Timing is therefore closed by restructuring and threshold swaps, which keep
the footprint, before upsizing, with the SLVT share under 35%.

The starting utilization came to 45.93% after the scan swap, and the final
netlist has 4.2% SLVT cells (runs 20 and 21, record Closure of the 1.125 GHz
grade).

The power grid and the bump map are the base's. At 3.6 mW per macro and the
sustained workload, sign-off read 1.82% on VDD and 1.40% on VSS (run 20), so
the grid needed no denser straps. The drop is an estimate, since the macro
has a typical-only view.

Spare cells and revision 3 of the grade
---------------------------------------

From release 1.3 the grade's layout carries spare cells and reads ``ID``
bits 15:8 from kept tie pairs, so that a logic change can be made in metal
alone while the base layers stay. The islands, their contents and their
placement rule are in the floorplan page (section Spare cells). The base
and the run-retirement revision have none, so a change of either needs
every mask again.

Revision 3 (level ``primdist-fast-eco``) is the first such change: the
reset value of ``CONTROL.RUN_RETIRE_OFF`` becomes 1 and ``ID`` reads 3
(interface page, section Revision 3 of the speed grade). It is built from
these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Place
   * - RTL and testbench
     - the grade's patched copy with ``eco/revision3/rtl.patch`` and
       ``eco/revision3/bench.patch``, made in ``build/fast-eco/src`` by
       ``make fast-eco-src`` (``eco/revision3/revision3.mk``); neither the
       revision's nor the grade's patch list reads that folder
   * - design description
     - ``eco/revision3/design.json``
   * - layout script
     - ``flow/primdist-fast-eco/``: the connection edits from the grade's
       final netlist (``edits.py``), the route of the changed nets alone in
       a session read from the grade's DEF (``metal_route.tcl``) and the
       splice of their wiring into a copy of that DEF (``splice_def.py``)
   * - sign-off configuration
     - ``signoff/primdist-fast-eco.toml``, with the grade's locked limits and
       a ``[frozen]`` table against the grade's final layout
   * - build folder
     - ``build/fast-eco/``

The reset value needs ``core_rst`` ORed into the bit's next state, because
no scan flop has an asynchronous set. Synthesis has already ANDed
``!core_rst`` into that next state, so the flop can take ``rst_n NAND
!next`` from an inverter and a NAND2 of the nearest island, with ``rst_n``
from the reset tree's inverter beside the flop. The synchronizer's own
output net is never loaded, because it drives the AXI readies, which have
no clock trim left once the tree is frozen. The tie swap of bit 8 moves
one wire of 54 nm. The change keeps every instance and fill cell in place,
routes seven nets on M1 to M4 and leaves M5 to M9 and their vias as they
are, so its masks are those of M2 to M4 and V1 to V3 (record Spare cells
in the grade and revision 3 in metal).


Speed grade of the compact derivative
-------------------------------------

The chip of the compact derivative is also built with 36 Gb/s GDDR7, and
its distributor then runs at the grade's clocks in the compact's slot. The
level ``primdist-compact-fast`` holds that combination: the grade's
revision 2 at 888.89 ps and 1777.78 ps, in the compact's tile, with the
grade's limits (3.6 mW per macro, port budgets in picoseconds, 2% drop,
SLVT at most 35%) and the compact's die goal of 14,900 um2.

.. list-table::
   :header-rows: 1

   * - Part
     - Place
   * - RTL and testbench
     - the grade's patched copy, copied into ``build/compact-fast/src`` and
       compared byte for byte with the grade's before any use
       (``make compact-fast-src``, ``compact-fast/compact_fast.mk``); the
       level has no patch of its own
   * - design description
     - ``compact-fast/design.json``, the grade's with the copy's paths
   * - constraints and synthesis
     - the grade's, ``constraints/func_fast.sdc`` and the grade's synthesis
       settings
   * - layout scripts
     - ``flow/primdist-compact-fast/``: the compact's stages with the
       grade's timing ECO, the outline fixed to the
       compact's, and the grid changes of the floorplan page (section Speed
       grade of the compact derivative)
   * - sign-off configuration
     - ``signoff/primdist-compact-fast.toml``, with the locked
       ``primdist-compact-fast.limits.toml`` and the compact's bump map
   * - build folder
     - ``build/compact-fast/``

The tile is the compact's, so the outline, core inset, every pin's edge,
place and order, the layers and the bump map are the compact's, and
``make compact-fast-same-tile`` compares them with the compact's
floorplan. The starting utilization after the scan swap, with the spares and
taps, may reach 55.5%. The clock tree is the grade's. The flow times the ports as sign-off does, with
the compact's alignment. The grid is strengthened where the drop map peaks,
at the rail ends beside the macros, without moving a pad.

The level needed no RTL change of its own. Its first placement, before the
register-slave repair, missed only on the three AXI readies, and every other
group had at least 90 ps at placement (record Speed grade of the compact
derivative); the readies now start at ``axi_clk`` flops.

Power recovery of the compact derivative
----------------------------------------

The compact derivative also goes into a chip whose power budget counts the
distributor's cells apart from its memories. The level
``primdist-compact-lp`` is made for that chip. It keeps the compact's
function (the grade's revision 2, with ``ID`` at revision 2), clocks, port
budgets, uncertainty, derates and tile, and its cells draw less power.

The compact draws 41.10 mW at the workload at 937.5 MHz (run 31). Its ten
macros take about 31.48 mW, the specified 3 mW each plus 0.148 mW of the
macro's view, so its cells draw about 9.62 mW. The level recovers at least
15% of that, which gives the power limit below. Split by instance, run 31
gave 31.416 mW to the macros (0.1416 mW of view each) and 9.684 mW to the
cells (record Power recovery of the compact derivative, run 44).

.. list-table::
   :header-rows: 1

   * - Item
     - The specification's limit
   * - power at the workload, 3 mW per macro
     - at most 39.66 mW (31.48 mW + 0.85 x 9.62 mW)
   * - setup slack at SS
     - at least +10 ps
   * - hold slack at FF
     - at least +6 ps, the allowance that flat timing at the chip takes
       (integration notes, section Hold margin)
   * - die
     - at most 14,900 um2, in the compact's tile
   * - starting utilization
     - at most 55.0%, the compact's upper bound

The first four limits are locked in
``signoff/primdist-compact-lp.limits.toml``, and the floorplan stage holds
the fifth.

.. list-table::
   :header-rows: 1

   * - Part
     - Place
   * - RTL and testbench
     - the compact's patched copy, copied into ``build/compact-lp/src`` and
       compared byte for byte with the compact's before any use
       (``make compact-lp-src``, ``compact-lp/compact_lp.mk``), then the
       level's own patch ``compact-lp/power.patch`` applied to a second
       copy in ``build/compact-lp/patched``, whose bench stays as copied
   * - design description
     - ``compact-lp/design.json``, the compact's with the patched copy's
       paths
   * - constraints and synthesis
     - the compact's, ``constraints/func.sdc`` and the grade's synthesis
       settings
   * - layout scripts
     - ``flow/primdist-compact-lp/``: the compact's stages with the outline
       fixed to the compact's and hold margins by endpoint group, then a
       power recovery stage ``7_recover`` and a timing ECO ``8_eco``, each
       of which reads sign-off's own extraction of the stage before
   * - sign-off configuration
     - ``signoff/primdist-compact-lp.toml``, with the locked
       ``primdist-compact-lp.limits.toml`` and the compact's bump map
   * - build folder
     - ``build/compact-lp/``

In the compact, the register clock pins and the clock tree drew about
7.5 mW of the cells' 9.68 mW, most of it in registers that are clocked in
every cycle and hold their value (run 44). The patch therefore gates the
clock of the groups that hold their value at the workload: the slices'
ownership copies, the register block's storage, the stations' outgoing
token fields, the master's token fields, window and retirement total, the
request queues' valid bits and each slice's credit wait counter. Every new
gate is a ``clock_gate`` with its test enable on ``scan_en``, and every gate
of a group with a synchronous reset opens in reset (design review, finding
L3). Port registers stay on ungated leaves. ``make compact-lp-trace-compare``
runs every test of the locked bench on the patched RTL and on the compact's
and compares their ports cycle for cycle.

The layout spends slack for power. The clock tree is built from smaller
buffers. The recovery stage downsizes cells and moves them to RVT where the
setup slack at SS exceeds 25 ps, and the timing ECO repairs setup to 15 ps
and hold to the floor plus 1 ps, both on sign-off's parasitics of the
routed layout. Hold is repaired on the flow's reading of a gate whose
inputs carry one signal, which is the faster one (finding L1), with a
margin for each endpoint group that covers the difference between the
flow's extraction and sign-off's (finding L2). The floorplan page gives
these steps (section Power recovery of the compact derivative).

A macro clock earlier than the registers' would ease hold at the macros'
inputs, but it costs their input setup and hold at the registers that
capture their read data. It was not used, because the hold buffers drew
only 0.17 mW in the compact (run 44).

Sign-off reads 39.40 mW at the workload, of which the cells draw 7.99 mW,
17.5% under the compact's 9.68 mW, with +23.6 ps of setup at SS and
+11.1 ps of hold at FF (run 49).
