Function checks at the closure of the base and on the revision
==============================================================

The testbench was changed for three findings of the base's first full pass
and extended to the run-retirement revision. The figures below come from
``signoff run signoff/primdist.toml --only lock,design,bench,mutants,coverage``
and ``signoff run signoff/primdist-eco.toml --only design,bench,mutants,coverage``
on commit 9b8abdf's testbench, and were repeated by the whole sign-off runs
of both revisions (runs table).

Runs
----

Sign-off runs at most twelve bench runs, and the revision needs every base
case and two directed runs more. The base now has ten runs. ``mix`` runs both
seeds in one run with a core reset between them (its first pass is the old
seed-1 run), and ``registers`` ends with the counter collision case of
finding R5, a sweep that gives each slice every tile of the ownership map
once, and a sweep that writes each counter and then updates it by a release.
No case or check was taken out.

``single_owner`` now drives the single-owner ordered stream of finding E2:
engine 5 owns every ordered primitive, every box lies inside its tiles, and
all engines are enabled. The random-owner stream follows in the same run as
a second figure. A directed case then puts nine empty-mask ordinals behind
a held one, followed by two of engine 6, and checks the exact release edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Base (s)
     - Revision (s)
     - Figures
   * - ``workload``
     - 0.07
     - 0.07
     - broadcast 100%, rotation 9, visible 7, retirement 9.9% (both)
   * - ``stalls``
     - 0.09
     - 0.09
     - rotation 9 with half the engines stalled on half their cycles (both)
   * - ``all_ordered``
     - 0.15
     - 0.11
     - retirement 11.0% (both)
   * - ``single_owner``
     - 0.21
     - 0.19
     - cycles per retired 9.0 (base) and 4.5 (revision); random owner 9.0
       and 7.8
   * - ``reset_core``, ``reset_axi``, ``reset_both``
     - 0.13
     - 0.14
     -
   * - ``registers``
     - 0.17
     - 0.18
     -
   * - ``mix +seeds=1,2``
     - 0.25
     - 0.42
     -
   * - ``tag_wrap``
     - 1.08
     - 1.41
     -
   * - ``eco_hold_second``, ``eco_stray_second``
     - 
     - 0.12
     - revision only
   * - total
     - 2.15
     - 2.73
     -

The revision's single-owner figure is 4.5 cycles per retired primitive
against 9.0 in the base, a cut of one half, and the run fails above 6.0.
``eco_hold_second`` covers finding R2: the owner's second request arrives
after the token (cleared bit, k retired alone, k+1 on a later visit), a pair
with nothing behind it, a pair with an empty-mask ordinal behind it, a pair
at station 7 with a ``STATUS`` read two cycles later, and one engine's stream
with its requests stalled. ``eco_stray_second`` covers finding E1: the
stray is released as k+1 with its counter and offset checked, ``ERROR``
stays 0 while no token carries the station's bit (also with the engine
disabled), the engine's next ordinal then sets ``ERROR`` to 0x08 and
retirement stops, and a core reset brings back clean traffic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - bench
     - pass, 10 runs
     - pass, 12 runs
   * - mutants
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic
   * - coverage
     - lines 100% (461 of 461), branches 100% (180 of 180)
     - lines 100% (476 of 476), branches 100% (186 of 186)

The revision's RTL agreed with the revision's reference model on every run
the first time it was run.

Prefetch window of 3 against 4
------------------------------

No port trace of the base tells a window of 3 from one of 4, and a copy of
the RTL with a window of 3 passes all ten runs. In the base the master only
reads the window's head, and the depth only bounds how far table reads run
ahead. The window pops at most one entry per edge, so with three entries the
read of entry k waits at most until entry k-3 is popped at some edge p, and k
arrives at p+2, while entries k-2 and k-1 still take two later edges to pop.
Entry k is therefore present when it becomes the head, as with four entries,
and loads, pops, retirements and the intake stall are the same. A window of
2 fails the new directed case (a release 9 cycles late).

In the revision two entries can leave the window in one visit, and the load
after a pair reads entries 1 and 2. A copy of the revision with a window of
3 fails the directed case of ``single_owner`` (ordinal 1497 released at edge
9072, expected 9064), so the fourth entry is what keeps the revision's
single-owner stream at one pair per rotation. The window stays at 4.

Surviving mutant
----------------

The one survivor in both revisions holds ``release_pipe_valid`` at 1 in the
enable of a slice's middle release register clock gate
(``rtl/slice.sv`` line 216). That register is non-zero only while
``release_valid`` is set. With the gate open it loads the pipe data exactly
when ``release_valid`` becomes 1 and zero otherwise, and with the gate
closed both valids are 0 and it holds 0. The mutant loads the same value
every cycle, so it changes clock activity on 32 flops and no port. Reset and
``scan_en`` open the gate in both. Sign-off's bounded proof did not settle
it, so it stands as a known survivor.

Two more draws of mutants (``--seed 2`` and ``--seed 3``) on the revision's
RTL left six survivors, all in base logic. A box-test AND in slice 6 and a
counter write-hit on counter 30 are now caught by the tile and counter
sweeps. A slice 4 offset-pipe gate held open changes ``e4_of_data`` only
while ``e4_of_valid`` is low, which the interface leaves unspecified. The
``!(|release_busy)`` term of ``ORDERED_IDLE`` is redundant, since a slice
pipe is busy at zero unretired only for the second release of a station 7
pair, whose first release is then in the counter unit's input register. A
mutant of the window entry 3 mask write only writes an empty slot, which is
always written again before it becomes valid. One control mutant was set
aside by sign-off's own rule.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Printed
   * - one-engine owners
     - bench copy that picks the tile one column off
     - ordinal 86 has owners 01000000
   * - empty-run release edge
     - window of 2 in RTL and model
     - ordinal 1145 at 10494, expected 10485
   * - tile sweep
     - slice 6 tile (5,2) stuck at 0
     - e6_wk_valid mismatch
   * - counter sweep
     - write-hit on counter 30 stuck
     - counter 30 reads e58761c3, expected e5877062
   * - cycles per retired at most 6.0
     - revision bench on the base RTL
     - cycles_per_retired 9.0 above 6.0
   * - ``eco_hold_second``
     - a station that keeps the bit without a second entry
     - k+1 at 187, expected 195
   * - ``eco_stray_second``
     - base RTL
     - drain stuck behind the stray
   * - empty mask behind a pair
     - entry 1's mask ignored
     - RETIRED 18, expected 19
