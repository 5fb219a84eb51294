Proof of the surviving mutant
=============================

Sign-off's mutant draw leaves one survivor on every level (29 of 30 caught,
runs 54 to 61): ``release_pipe_valid`` stuck at 1 in the enable of
``release_middle_load`` in the slice of engine 7, which holds the middle
release register's clock gate open. Design review F5 gave the argument
that it changes clock activity only; this record is the proof of it.

Argument
--------

The middle register ``release_data`` loads through the gate with
``(release_pipe_valid && !rst) ? release_pipe_data : 0``, and the gate
opens on ``release_pipe_valid || release_valid || rst``. The mutant opens it
in every cycle. In a cycle in which the original keeps it shut,
``release_pipe_valid`` and ``rst`` are 0, so the mutant loads 0 there. The
two designs therefore step alike in every state in which the register
holds 0 while its gate is shut. That is the invariant that
``tests/formal/release_middle_props.sv`` asserts, in the functional mode
(``scan_en`` low) and from the first clock edge in a core reset on.

Method
------

``tests/formal/release_middle.py`` wraps a level's ``slice`` with the core
reset synchronizer ``reset_sync`` (asynchronous assertion, release on the
second clock edge, as ``primdist`` drives every slice), binds the property
module into it and proves the assertion with SymbiYosys by k-induction
(depth 20, ``multiclock on``, Yices). The clock gate is the bench's latch
model of ``ICGx1_ASAP7_75t_R``, the register file returns free read data,
and every other slice input and the clock are free. The RTL's own
assertions are taken out of the job (the testbench checks them in the
block's environment), and the job checks that one assertion and one
assumption remain. Only a k-induction proof passes; a failed base case, a
failed induction, a missing result or a time-out fails.

Run 68
------

``make proof-release-middle proof-release-middle-selftest`` at commit
40cffc6, in a fresh clone with an empty build folder: exit 0 in 114 s.

.. list-table::
   :header-rows: 1

   * - Level (RTL)
     - Slice ports
     - Engines 0 to 7
   * - ``primdist`` (``rtl/``)
     - 31
     - proved, each
   * - ``primdist-eco`` (the revision's patched copy)
     - 33
     - proved, each
   * - ``primdist-fast``
     - 33
     - proved, each
   * - ``primdist-fast-eco``
     - 33
     - proved, each
   * - ``primdist-compact``
     - 33
     - proved, each
   * - ``primdist-compact-fast``
     - 33
     - proved, each
   * - ``primdist-compact-lp`` (the power recovery's patched copy)
     - 34
     - proved, each

The self-test copies the base's RTL with ``release_valid`` left out of the
enable, so that the gate shuts while the released value still waits in the
register. The proof then fails with a counterexample of the assertion at
step 9 of the base case (engine 7), as it must.

Limits
------

The proof holds in the functional mode after the first core reset. Before
the first reset the register may hold any value in both designs. After a
scan load in the test mode it may too, and a capture with ``scan_en`` low
can then tell the mutant apart; that is a difference in test, not in
function. Sign-off's mutant figure stays 29 of 30, since its draw counts
the survivor.
