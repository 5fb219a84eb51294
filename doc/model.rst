Ordering protocol models
========================

Two Murphi models check the ordering token protocol of ``primdist``
before the ring RTL is written. They are checked with rumur. Both
models contain the intake, the table writer, the order table, the master
with its prefetch window, the ring and the request queues, and both can
be built with the run-retirement ECO on or off. Each model also has
switches that plant the faults R1, R2 and E1 described below, and a
switch ``STRAY`` that lets one engine queue a request with a tag that no
token carries (case E1 of the design review). The message model also
holds the ``CONTROL`` bit ``RUN_RETIRE_OFF`` of the ECO, which the driver
can write at any time, and a switch ``FAULT_D3`` that plants the faulty
gating of finding D3. A run with a fault planted must report a violation.

The models are unchanged for the 1.125 GHz speed grade of release 1.2. Its
function is the run-retirement revision's, cycle for cycle, and its RTL
changes (the intake's input buffer, the counter unit's select and an
assertion in the reset synchronizer) touch no ordering logic, so the ECO
runs below cover it too.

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
releases in one cycle). The lists are ``MODEL_R1_MATCH``,
``MODEL_R2_MATCH``, ``MODEL_E1_MATCH`` and ``MODEL_D3_MATCH`` in the make
file. You can check the target itself with ``make model MODEL_PLANT=false``,
which leaves the faults out of the R1, R2, E1 and D3 runs and must fail.
``MODEL_DIR`` moves the output folder.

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
from the idle slots with its phase counter only. A station releases a
pair in one step. With ``STRAY`` set, one engine that holds only request
k, where k and k+1 are its own alone, can once queue a stray request
behind it.

A message that its receiver does not expect is an assertion. The table
asserts on a write to a word that holds an unretired entry and on a read
of an unwritten or stale word. The master asserts on a valid slot outside
the token phase, on a token whose state differs from its busy flag, and
on a returning entry that is not the window head. The queues assert on
overflow.

With the ECO, the driver can write ``RUN_RETIRE_OFF`` between any two
steps, and each write inverts the bit. The number of writes is not
bounded, because the ECO run still ends in seconds with them (6 times the
states of the run without the bit). The master ANDs the inverted bit into
the next-sole-owner bit of every token that it sends, both when it loads
an entry and when it passes on a token whose mask is not yet empty (a held
token). In the base the bit does not exist, and the write rule is
disabled.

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
ring                one slot per station and one for the master, with
                    the next-sole-owner bit
request queues      depth 2 (``ORQ_DEPTH`` = 2), one per owning engine
release pipe        one valid flag per station (ECO), which with the bit
                    in the station's own ring register gives the second
                    release, as in the RTL
tag error           one flag per station (``STRAY`` runs)
=================== =======================================================

With ``STRAY`` set, an engine can once queue a stray request, as in the
message model. The stray is a separate rule between two clock rules, so
it enters the queue as if it had been sent in the cycle before.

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
has retired. A tag error stops ordered retirement by design, so both
models stop this check once a tag error is set: the liveness property
then holds, and the no-progress count is cleared.

Turning run retirement off
--------------------------

The ring rule is the only clocked rule of the message model, so a count of
ring steps measures time on the ring, while the other rules can fire any
number of times between two steps. A checker count of ring steps since
``RUN_RETIRE_OFF`` was last set to 1 saturates at 4, one rotation of the
cut-down ring. The station asserts ``pair released a rotation after run
retirement was turned off`` when it releases a pair while the bit is 1
and the count has reached 4, that is, in the 4th or a later ring step
after the write. The master takes the token in exactly one step of each
rotation, and no station holds the token in that step. A release in the
4th step or later is therefore always of a token that has passed the
master after the write, with a mark that the master sent while the bit
was 1. The correct master sends no such mark, so it never fails the
check. A master that does send one fails it when the mark is released in
the 4th step or later, which happens whenever the owner stalls for a
rotation after the write.

In the correct design a token marked just before the write can still
reach the last station in the 3rd step, and its owner then releases the
pair. The cover ``pair released one step before a rotation after run
retirement was turned off`` shows that this happens, so the bound of the
check is tight. The message model releases a pair in one step. In the RTL
the second release follows one cycle later, which the pipeline model
checks with run retirement always on.

The stray case of finding D3 runs in the E1 configuration, where the bit
changes as in the ECO run. An engine can queue its stray behind request k
while the token of k circulates with its mark set and the bit is 1. Once
the token has passed the master it carries no mark, so the station
releases k alone after the base's tag check, and the next token with the
engine's bit finds the stray at the head and sets a tag error. A stray
release is a pair release, so the same assertion checks that the stray is
never released there. Two covers show that the case is reached: the stray
queued second behind a valid token of the engine's head request a
rotation or more after the write, and a tag error from a stray that was
never released while the bit is 1.

The pipeline model does not hold the bit. With the bit written at most
once and the same step count, its ECO run had explored 2.8 million states
when it reached the 300 s time-out, against 1.3 million states for the
whole run without the bit. Clearing a mark only gives a station a token
without its mark, which it also receives in the ECO run when entry k+1
entered the window after the load of k. The one-release-per-cycle check
of the pipeline ECO run therefore covers these visits as well.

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
run retirement off     no pair released in the 4th or a later ring step
                       after ``RUN_RETIRE_OFF`` was set to 1, and a cover
                       of a pair released in the 3rd step (message
                       model)
stray outcome          a stray is released only as the second of a pair,
                       in place of k+1, when k and k+1 are the engine's
                       alone, and the release order and ownership checks
                       count it as k+1
tag error              a tag error only with the stray or the request it
                       answered at the head, and that request never meets
                       a token with its bit without a tag error
stray reached          covers of the stray released as k+1 and of a tag
                       error after it, and with ``RUN_RETIRE_OFF`` set,
                       covers of the stray queued behind its engine's
                       token and of the tag error it causes (message
                       model)
====================== ===================================================

Results
-------

The figures were measured by ``make model`` on 4 threads, which took
10 minutes in all on a shared machine with a load average of 9 to 16.
The times grow with the load. In one run under a load average above 20,
the pipeline base run reached the 300 s time-out, so run the target when
the machine is not loaded. The state counts of the fault runs change from
run to run, because the threads reach the first violation in a different
order. Every message model run with the ECO includes the writes of
``RUN_RETIRE_OFF``.

============ ========= ============ ========= ====================================
Model        Run       States       Time      Verdict
============ ========= ============ ========= ====================================
messages     base      100,701      2 s       no violation
messages     ECO       604,510      7 s       no violation, ECO covers hit 52 and
                                              2 times
messages     R1        3,453        0 s       two entries on the ring
messages     R2        80,261       0 s       retire with an owner not released
messages     E1        684,758      7 s       no violation, stray covers hit
                                              24,464 and 2,304 times, covers with
                                              the bit set hit 120 and 2,208 times
messages     E1 fault  18,423       0 s       pair released a rotation after run
                                              retirement was turned off
messages     D3        155,524      0 s       pair released a rotation after run
                                              retirement was turned off
pipeline     base      1,200,951    156 s     no violation
pipeline     ECO       1,331,105    181 s     no violation, cover hit 653 times
pipeline     R1        13,056       0 s       two entries on the ring
pipeline     R2        32,701       1 s       second release from an empty queue
pipeline     E1        1,364,314    186 s     no violation, stray covers hit 6,661
                                              and 432 times
pipeline     E1 fault  212,249      14 s      release ahead of an older entry
============ ========= ============ ========= ====================================

Repeated runs of the fault configurations also reported, in the message
model, a release ahead of an older entry and a retirement with an empty
window for E1, and in the pipeline model a no-progress count for E1. Each
is in the list for its fault. A station with fault E1 pairs requests
without a mark, so it can also release a pair a rotation after the write.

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
  token returns empty with the bit set, and loads the entry behind them
  in that cycle. In the models that entry is the window head once both
  have left. The RTL, which has already popped k, loads window entry 1
  and pops it one cycle later. The retirement count to the intake is
  therefore 0 to 2 per cycle.
* The next-sole-owner bit is set only when k+1 is already in the window
  at the load of k. An entry k+1 that arrives later gives no pair.
* A station that matches keeps the bit only when its second queue entry
  is valid in that cycle, and a station that does not match passes it
  on. The bit is 0 in every invalid slot.
* A station that releases a pair pops the head in the cycle of the first
  release and the second entry in the next cycle. The pipeline model
  takes the second release from the station's release pipe flag and the
  bit in its own ring register, as the RTL does. The second entry is not
  compared with a tag. With requests in tag order it carries k+1, and a
  stray request in that place is released in place of k+1 (case E1).
* The master ANDs ``!RUN_RETIRE_OFF`` into the next-sole-owner bit of
  every token that it sends, a held token included. A held token with
  the bit set still carries its one owner's mask bit, so nothing of its
  pair has been released, and the owner then releases k alone. A token
  that returns empty with the bit set is retired by two whatever the
  value of ``RUN_RETIRE_OFF``.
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
* The stray of case E1 is queued once per run, by one engine, and only
  behind request k of a pair that the engine owns alone, so a stray at
  other places in a queue is left to the base's tag-error case. Because
  the counter unit is not modelled, the models check that the stray is
  released in k+1's place in the release order, not its counter value or
  offset. ``TAG_ERROR`` is a flag that is never cleared.
* A write of ``RUN_RETIRE_OFF`` takes effect between two ring steps. The
  register timing of the write and the core reset that clears the bit
  are not modelled, and the pipeline model does not hold the bit.

Faults and directed tests
-------------------------

R1 is the first version of the master rule, which replaced any empty or
idle slot. The message model loads an entry into an idle slot and then
into the token, so two slots hold entry 0. The pipeline model finds the
same fault with one primitive and one owner.

R2 is the ECO station that releases the head alone but leaves the
next-sole-owner bit set. The token returns empty with the bit set, the
master retires k and k+1, and the request for k+1 stays at the queue
head with a tag that the token never carries again. In the pipeline
model the second release follows from the release pipe and the bit, so
the faulty station first releases from an empty queue in the next cycle.

E1 is a station that pairs any two queued requests, setting the bit
itself whenever it releases its head with a second entry behind it. In
the pipeline model's counterexample, entries 0 and 2 are owned by engine
0 and entry 1 by engine 1. Engine 0 queues requests 0 and 2, and the
station releases 2 in the cycle after 0, ahead of entry 1. The correct
configuration with the stray shows the specified outcome: the stray
leaves in place of k+1, k and k+1 retire, and the next token with the
engine's bit finds the engine's own request for k+1 and sets a tag
error.

D3 is the faulty gating of ``RUN_RETIRE_OFF`` in finding D3 of the design
review. It ANDs the bit into the mark of a loaded token only and passes a
held token on with its mark. In the message model's
counterexample, entries 0 and 1 are owned by engine 1 alone. The master
loads entry 0 with the mark set, and the token passes station 1 before
engine 1 has sent a request. Engine 1 then queues requests 0 and 1, and
the driver writes 1 to ``RUN_RETIRE_OFF``. In the 2nd ring step after the
write the token reaches the master, which passes it on with the mark
still set. In the 4th step station 1 releases 0 and 1 as a pair, and the
verifier reports ``pair released a rotation after run retirement was
turned off``. The correct master clears the mark, so station 1 releases
0 alone and 1 when the token of entry 1 arrives. With a stray in place of
request 1, the faulty master lets the stray go out as entry 1 instead of
the tag error that the base gives.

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
E1 a      on    entries 0, 1 and 2 owned by      engine 0 sends request 0, then a stray, then
                engine 0 only                    requests 1 and 2 as its queue frees; the
                                                 stray is released as 1, and the token of
                                                 entry 2 finds request 1 and sets the tag
                                                 error
D3 a      on    entries 0 and 1 owned by engine  engine 1 stalled while the token of entry 0
                1 only                           passes its station, the driver writes 1 to
                                                 ``RUN_RETIRE_OFF``, and engine 1 sends
                                                 requests 0 and 1 once the token has passed
                                                 the master after the write response; entry 0
                                                 is released alone, entry 1 one rotation later
D3 b      on    entries 0 and 1 owned by engine  as D3 a, but engine 1 sends request 0 and
                1 only                           then a stray; entry 0 is released alone, the
                                                 token of entry 1 finds the stray and sets the
                                                 tag error, and the stray is never released
========= ===== ================================ ===========================================

R1 b, R2 b, E1 a and D3 b are not counterexamples. R1 b is the two-owner form
of R1, and R2 b covers the pair release at the station next to the
master, which the pipeline model checks in the cut-down ring. E1 a is the
stray case that the covers reach. Entry 2 never retires in it, and the
tag error is the expected end. D3 b is the stray case of finding D3,
which the covers of the E1 run with the bit set reach.
