Function checks on the RTL
==========================

The first full set of function checks ran on commit f0f7ced's RTL with
``ORQ_DEPTH`` = 8, through ``signoff run signoff/primdist.toml --only
lock,design,bench,mutants`` and ``--only coverage``, and the four-state
check through ``make xcheck``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - design
     - pass
     - 14 of 14 items
   * - bench
     - pass, 12 runs in 1.4 s of simulation
     - ``broadcast_rate_pct`` 100, ``rotation_cycles`` 9, ``visible_cycles``
       7, retirement 9.9% of cycles at 1 ordered in 10, 11.0% on an
       all-ordered stream, ``cycles_per_retired`` 9.0 on a single-owner
       stream
   * - mutants
     - pass
     - 29 of 30 caught over all modules, 20 of 20 in control logic
   * - coverage
     - pass
     - lines 100% (461 of 461), branches 100% (180 of 180)
   * - four-state control outputs
     - pass
     - 400 cycles after reset with traffic, no ready, valid or credit
       output unknown

The bench first failed in ``registers`` after ``ORQ_DEPTH`` moved from 4 to
8, because its expected ``ID`` value held the old depth::

    ERROR cycle 55: ID: register 0 reads 50440108, expected 50440104

The expected value is now built from the bench's own ``ORQ_DEPTH``.

The one surviving mutant holds ``release_pipe_valid`` at 1 in the enable of
slice 7's middle release register clock gate. The gate then opens every
cycle, and the register loads zero whenever the pipe is empty, which is the
value it already holds, so no output can change. The mutant changes power
only, and no test can catch it.

Before the RTL landed, its bench was checked against planted faults in
scratch copies: a work item one cycle late, an offset from the wrong
counter, ``pa_ready`` not gated by reset, the ring phase one off after
reset, almost-full at 121 and an ``ERROR`` clear winning over a new error
were each caught. A prefetch window of 3 instead of 4 was not caught, which
is listed as a weakness of the bench: a window of two or more entries gives
the same port trace for every stream the bench drives.

RTL four-state simulation is optimistic: an unknown condition in an
``if`` takes the ``else`` arm, so the AXI phase toggle and its core copy,
which have no reset by design, stay unknown without reaching an output. The
check therefore says nothing about those two flops. It does fail when the
reset is taken off the work credit counters (``make xcheck-fault``).

The bench was changed at the closure of the base: the record Function
checks at the closure of the base and on the revision gives the runs and
figures since then, and settles the window of 3 and the surviving mutant.
