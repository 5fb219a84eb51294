Ordering protocol models
========================

Two Murphi models check the ordering token protocol of ``primdist``
before the ring RTL is written. They are checked with rumur. Both
models contain the intake, the table writer, the order table, the master
with its prefetch window, the ring and the request queues, and both can
be built with the run-retirement ECO on or off. Each model also has two
switches that plant the faults R1 and R2 described below. A run with a
fault planted must report a violation.

Running the models
------------------

You run every configuration with ``make model`` from the repository root.
The target needs the ``rumur`` package and a C compiler, and installs
nothing. If ``rumur`` is missing it stops with a message. It writes one
copy of each model per configuration with the switches set, translates
it with ``rumur --threads 4 --pack-state off``, compiles the verifier with
``cc -O2 -mcx16`` and runs it with a time-out of 300 s. Everything is
placed in ``build/model/``, where ``NAME-CONFIG.log`` holds the verifier
output and the counterexample trace.

Each run prints one line with its verdict. The target exits non-zero when
a correct configuration reports a violation, when a planted fault is not
reported, or when a run cannot be judged (translation or compile error,
time-out, no state count in the log). A planted fault counts as caught
only if the violation is one that the fault can cause (for R1, two
entries on the ring, an entry in a slot that is not the token, or two
releases in one cycle). You can check the target itself with
``make model MODEL_PLANT=false``, which leaves the faults out of the R1
and R2 runs and must fail.

Message model
-------------

``model/messages.m`` contains 3 stations, 3 ordered primitives and a
table of 2 words, so the third primitive reuses the word of the first
and the intake stalls on a full table. Every component is a rule that can
fire at any time: the intake accepting a primitive with any owner mask
(all 8 masks, empty and one-hot included), the table writer, the master
read request, the table answer and the master taking the data, the
master retiring an empty-mask entry, and each engine sending its next
request when it holds a free queue entry. The ring advances as one rule,
because its registers share the clock, and the master tells the token
from the idle slots with its phase counter only.

A message that its receiver does not expect is an assertion. The table
asserts on a write to a word that holds an unretired entry and on a read
of an unwritten or stale word. The master asserts on a valid slot outside
the token phase, on a token whose state differs from its busy flag, and
on a returning entry that is not the window head. The queues assert on
overflow.

Pipeline model
--------------

``model/pipeline.m`` advances the whole design by one clock cycle per
rule. The inputs of each cycle are the nondeterministic choices: whether
the intake offers an ordered primitive and with which owner mask, and
whether each engine sends its next request or stalls. The model holds
every register of the protocol:

=================== =======================================================
Register            Model
=================== =======================================================
hit pipe            2 stages from intake acceptance to the table write
order table         one word per ordinal, bank ``k[0]``, word ``k[7:1]``
prefetch window     4 entries, a read outstanding counts as one
ring                one slot per station and one for the master
request queues      depth 2 (``ORQ_DEPTH`` = 2), one per owning engine
pair release        one flag per station for the second release (ECO)
=================== =======================================================

The ring was cut down to 3 stations and the master (a rotation of 4
cycles) with 3 ordered primitives. With all 8 stations and the master,
the verifier had explored 1.6 million states after 4 minutes with
3 primitives and was still running, and 4 primitives ran past 2 minutes,
so neither fits the 5-minute limit. Stations without an owner only pass
slots on, so the cut removes the waiting cycles between owners but no
decision point. The limit is set by ``POSITIONS``, ``MASTER`` and
``OWNER0`` to ``OWNER2`` at the top of the model.

Deadlock freedom is checked in the message model with a liveness
property (from every state, a state in which every primitive has retired
can be reached) and with the rumur deadlock detection. In the pipeline
model the ring rotates in every cycle, so no state is ever stuck, and
the rumur liveness search did not finish in 4 minutes. The pipeline model
therefore counts the cycles in which nothing stalls (every engine sends
when it can, the intake offers while primitives remain) and nothing
progresses (no acceptance, release or retirement). This count must stay
below ``QUIET_LIMIT`` (4 rotations plus the hit pipe and 4 cycles, 22 in
the cut-down ring). Because acceptances, releases and retirements are
finite, every state can then reach the state in which every primitive
has retired.

Checks
------

====================== ===================================================
Check                  Condition
====================== ===================================================
ownership              only an owner releases an entry, and exactly once,
                       and no entry retires with an owner not released
order                  no release of entry k+1 before every release of k,
                       at most one release per cycle (pipeline)
one token              at most one slot holds an entry, and no valid slot
                       reaches the master outside the token phase
queued requests        every queued request belongs to an unretired entry
table                  no write to a live word, no read of an unwritten
                       word, no read of a word in the cycle it is written
deadlock               liveness (message model), no-progress count
                       (pipeline model)
ECO reached            a cover of a token returning empty with the
                       next-sole-owner bit set
====================== ===================================================

Results
-------

The figures were measured by ``make model`` on 4 threads, which takes
about 6 minutes in all. The state counts of the fault runs change from
run to run, because the threads reach the first violation in a different
order.

============ ========= ============ ========= ================================
Model        Run       States       Time      Verdict
============ ========= ============ ========= ================================
messages     base      100,701      1 s       no violation
messages     ECO       100,785      1 s       no violation, cover hit
messages     R1        777          0 s       two entries on the ring
messages     R2        17,612       0 s       retire with an owner not released
pipeline     base      1,200,951    141 s     no violation
pipeline     ECO       1,205,691    143 s     no violation, cover hit 653 times
pipeline     R1        12,059       0 s       two entries on the ring
pipeline     R2        335,981      26 s      retire with an owner not released
============ ========= ============ ========= ================================

With the ownership check at retirement removed, R2 in the pipeline model
is reported by the no-progress count instead (456,100 states, 40 s). The
request for k+1 then stays at the queue head and its tag never returns on
the ring.

Rules for the RTL
-----------------

The protocol description left the following open. The models follow
these rules, and the RTL must too.

* After reset every ring slot is invalid and the master output register
  holds the token. The RTL names the master's token phase 8 (the phase
  in cycle R), the models name it 0.
* In the models the entry on the ring stays the window head while the
  busy flag is set and leaves the window when it retires. The RTL pops
  it at the load and keeps it in the token, which gives the RTL one more
  entry of prefetch. The window of 4 counts an outstanding table read in
  both. Order and ownership do not depend on this difference, but the
  pipeline model's window limit is one entry tighter than the RTL's.
* A valid slot outside the token phase, or a token whose valid bit
  differs from the busy flag, is an error and must be asserted in the
  testbench.
* In the token phase the master retires the returning entry and loads
  the next window head in the same cycle. The empty-mask retirement uses
  the busy flag and window head at the start of the cycle, so an
  empty-mask entry is never retired in the cycle a load happens.
* With the ECO, the master retires two entries in one cycle when the
  token returns empty with the bit set, and loads the third window entry
  in that cycle. The retirement count to the intake is therefore 0 to 2
  per cycle.
* The next-sole-owner bit is set only when k+1 is already in the window
  at the load of k. An entry k+1 that arrives later gives no pair.
* A station that releases a pair pops the head in the cycle of the first
  release and the second entry in the next cycle. The second entry is
  not compared with a tag, because the engine requests in tag order, so
  it always carries k+1. The model checks this.
* A station compares the head tag with the token tag for equality only.
  A head older than the token cannot occur in the correct design.
* The master reads ordinal r only when the write count at the start of
  the cycle is above r, and the data enters the window in the next
  cycle. A word is therefore never read in the cycle it is written.
* An engine sends a request only into a free queue entry. The models
  return a credit in the cycle the entry leaves, which is earlier than
  the real credit loop, so the real timing is one of the modelled ones.

What the models leave out
-------------------------

* The pipeline ring is cut down to 3 stations and the master, and runs
  3 ordered primitives, so the prefetch window never fills and the
  table never reaches 256 entries. The message model covers the
  table-full stall with a table of 2 words.
* Unordered primitives are not modelled. They only leave gaps in the
  tags, and the stations compare tags for equality only. The 16-bit tag
  wrap is not modelled.
* The work FIFOs, the engine links and the credit loop are folded into
  the engines' freedom to send late. The counter unit and the offsets
  are not modelled, and the release pipes are taken as equal in depth,
  so the order of releases in the model is the order at the counter
  unit.
* Disabling an engine with owned ordered primitives outstanding is not
  modelled.

Faults and directed tests
-------------------------

R1 is the first version of the master rule, which replaced any empty or
idle slot. The message model loads an entry into an idle slot and then
into the token, so two slots hold entry 0. The pipeline model finds the
same fault with one primitive and one owner.

R2 is the ECO station that releases the head alone but leaves the
next-sole-owner bit set. The token returns empty with the bit set, the
master retires k and k+1, and the request for k+1 stays at the queue
head with a tag that the token never carries again.

Each counterexample is a directed test for the testbench. Cycle 0 is the
first cycle after reset, the masks name the engines, and the testbench
must check that exactly one slot is valid, that at most one release
happens per cycle, and that every entry retires.

========= ===== ================================ ===========================================
Test      ECO   Primitives and masks             Engine behaviour
========= ===== ================================ ===========================================
R1 a      off   entry 0 owned by engine 1 only   all engines stalled until entry 0 has been
                                                 in the window for two rotations, then engine
                                                 1 sends request 0
R1 b      off   entry 0 owned by engines 2 and 5 engine 5 sends at once, engine 2 sends its
                                                 request one rotation later
R2 a      on    entries 0 and 1 owned by engine  engine 0 sends request 0 at once and is
                0 only                           stalled for request 1 until the token has
                                                 passed station 0, then sends it
R2 b      on    entries 0 and 1 owned by engine  engine 7 sends both requests before the
                7 only                           load, so the pair is released and the
                                                 second release meets the master reload
========= ===== ================================ ===========================================

R1 b and R2 b are not counterexamples. R1 b is the two-owner form of R1,
and R2 b covers the pair release at the station next to the master,
which the pipeline model checks in the cut-down ring.
