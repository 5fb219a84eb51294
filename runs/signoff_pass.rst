Whole sign-off run after the bump map change
============================================

The routed layout of commit 09a7bff (the same placement, tree and routes as
the first routed layout, with the new bump map of doc/floorplan.rst, section
Bumps) was signed off with ``signoff run signoff/primdist.toml --record``.
The verdict was SIGNOFF PASS, with 29 checks passed and frozen, antenna,
levels, faults and record not applicable (record wrote
``runs/signoff.csv`` instead of comparing with it)::

    PASS  ir           2 of 2 items passed, 577 s
            note: static, with ideal supplies: VDD at the 357 points of power.sources; VSS at the 336 points of power.sources
    PASS  slack        42 of 42 items passed, 124 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 574 s
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 35796 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 155 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    SIGNOFF PASS primdist: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (FAIL)
     - This run (PASS)
   * - static drop, VDD / VSS
     - 6.58% / 9.92%
     - 1.60% / 1.11%
   * - feed points, VDD / VSS
     - 32 / 18
     - 357 / 336
   * - unread inputs not listed
     - 26
     - 0
   * - setup slack at SS, hold slack at FF
     - +80.9 ps, +6.9 ps
     - +80.9 ps, +6.9 ps
   * - power on the workload at TT
     - 41.43 mW
     - 41.43 mW

Slack, power and drop rest on the macro's typical-only view (derated by 10%
at every corner) and are estimates where they touch the macros. DRC ran on
40 of the 200 windows of the die, as the command samples them. The flow's
own drop estimate reads 2.14% on VDD at the same worst cell, where sign-off
reads 1.60%, and the cause of the difference was not found.

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit e1137f5, with an empty
build folder and no lock folder beside it. It rebuilt synthesis, the
floorplan, placement, the trees, routing and GDS, and sign-off gave SIGNOFF
PASS again (lock not applicable there, record passed with all 22 figures
within 2% of ``runs/signoff.csv``). The project's own checks that follow
it passed (make exit status 0).
