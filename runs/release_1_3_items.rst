Revision 3's removed cell and the parallel hand-off
===================================================

Two open items of release 1.3, on the layouts of release 1.3 in
``build/`` (the grade ``build/fast/pnr/7_eco``, revision 3
``build/fast-eco/pnr/8_metal``), in the working tree of commit a2337d3 and
of the compact derivative's commits after it (41d9412), which change
nothing that these levels read but an optional setting of the spare check.
Neither item changed a layout: the DEFs and netlists of the base, the
revision, the grade and revision 3 and the GDS of the grade and revision 3
have the checksums that they had before (``sha256sum -c`` after every run
below). The logs are in ``build/r13-items/``.

The cell that ``frozen`` counts as removed
------------------------------------------

``signoff run signoff/primdist-fast-eco.toml --only frozen --out
build/signoff/r13-frozen -j 4`` gave the figure of release 1.3 again::

    PASS  frozen       15 of 15 items passed, 65 s
    SIGNOFF PARTIAL primdist-fast-eco (not signed off): 1 passed; not run: lock, design, ...

with ``cells_removed`` 1 and ``nets_rerouted`` 6 in ``report.json``. The
cell is ``u_regs.u_revision.g_bit[0].u_low`` (``TIELOx1_ASAP7_75t_R``,
fixed at 93.096, 13.770 um, FS), the low tie of ``ID`` bit 8. Sign-off
counts the cells of two netlists that it writes itself with OpenROAD: one
from ``frozen.start`` (the grade's DEF) and one from ``files.def``
(revision 3's DEF), and an instance counts as a cell only if one of its
signal pins is connected. The swap of bit 8 (``edits.txt``: disconnect
``u_low L`` and ``u_high H``, connect ``u_high H _12087_``) left the low
tie with no net, and the high tie's former open net ``_25844_`` with no
pin. The low tie is in sign-off's start netlist as
``\u_regs.u_revision.g_bit[0].u_low (.L(_12087_))`` and in its final one
as ``\u_regs.u_revision.g_bit[0].u_low ()``. It is still placed and
streamed: ``base_layers`` compares the places of the two DEFs and finds 0
changes, and the COMPONENTS sections of the two DEFs are equal byte for
byte.

No step drops the cell. ``flow/check/same_instances.py`` compares the
components of a DEF with the instances of its netlists (by name and cell)
and of its GDS (by the stream's name property, cell, place and
orientation):

::

    same instances: netlist build/fast-eco/pnr/8_metal.v: 301991 instances, 0 of the DEF's missing, 0 not in the DEF
    same instances: netlist build/fast-eco/pnr/8_metal.v: logic instances with no pin connected: 1
    same instances:   no pin connected: u_regs.u_revision.g_bit[0].u_low (TIELOx1_ASAP7_75t_R)
    same instances: GDS build/fast-eco/pnr/8_metal.gds: 301991 instances, 0 of the DEF's missing, 0 not in the DEF
    same instances: GDS build/fast-eco/pnr/8_metal.gds: instances away from their DEF place or orientation: 0
    same instances: PASS the 3 files hold the same 301991 instances, in the GDS at the DEF's places

The hand-off netlist is a copy of ``8_metal.v`` (equal checksums below),
and sign-off's own final netlist holds the low tie too.
``tools/drop_spares.py`` works on the equivalence run's copy alone and takes only
``spare_*`` cells. The grade's three files pass the same comparison, with
no instance unconnected. The script failed, as it must, on a copy of
``8_metal.v`` without the low tie's line (``missing
u_regs.u_revision.g_bit[0].u_low``, ``FAIL netlist ... lacks 1 and adds 0
instances against the DEF``) and on a copy of the DEF with the low tie
moved by one site (``FAIL 1 instances of the GDS are not where the DEF
places them``). Its logs and the spoiled copies are in
``build/fast-eco/same-instances/``. It was run as::

    python3 flow/check/same_instances.py --def build/fast-eco/pnr/8_metal.def \
      --netlist build/fast-eco/pnr/8_metal.v --gds build/fast-eco/pnr/8_metal.gds \
      --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \
      $PLATFORM_DIR/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $PLATFORM_DIR/lef/fakeregfile_128x64.lef

The figure is therefore right in sign-off's own sense: the low tie is a
cell that the revision took out of the logic, though not out of the
layout. It is not recorded and no bar holds it. To show that it is this
cell alone, the same check judged a scratch copy of revision 3's DEF in
``/tmp`` whose only change is ``_25844_ ( u_regs.u_revision.g_bit\[0\].u_low
L )``, with ``-D revision3_layout=`` (``build/signoff/r13-frozen-tied``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 as built
     - Scratch copy, low tie on ``_25844_``
   * - items
     - 15 of 15 passed, each 0 changes
     - 15 of 15 passed, each 0 changes
   * - ``cells_added``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0, 0, 0
   * - ``cells_removed``
     - 1
     - 0
   * - ``nets_rerouted``
     - 6
     - 6

Giving the open tie the other's former net, as the grade does for every
open tie, would change a line of revision 3's DEF but no wire and no mask.
It was not done, since revision 3's layout stays as signed off; a later
change of ``edits.py`` could do it for the next revision.

The hand-off's copy of the mask list
------------------------------------

The hand-off's rule for ``primdist.masks.txt`` ran ``make fast-eco-masks
fast-eco-masks-selftest`` and copied
``build/fast-eco/pnr/masks/mask_list.txt``. No file rule writes that list:
the phony ``mask-list`` removes it first and writes it again on every call
(``flow/check/mask_list.mk``), and every call of ``fast-eco-masks`` does so
on that folder, the own checks' (``signoff-scripts-fast-eco``) as well as
the hand-off's. While a second call compares (134 s on these layouts),
there is no list to copy, and afterwards it is there again. That fits run
28, whose hand-off ran while the own checks, run again in the same clone,
shared the machine. On the
kit's sample layout, a copy taken every 50 ms while a second ``make
mask-list`` ran on the same folder failed 33 times in 54, with ``cp: cannot
stat '.../mask_list.txt': No such file or directory``, and the list was
present afterwards.

The same rule's recursive make also reached the layout rules.
``fast-eco-masks`` names ``build/fast/pnr/7_eco.gds`` and
``build/fast-eco/pnr/8_metal.gds`` by the paths that the streaming rules
make, so that the call ran the content stamps of every stage of the grade
and revision 3 beside the spare lists' calls, and in this working tree,
whose scripts were checked out after the layouts were built, it would have
streamed both GDS files again (``flow/primdist/gds.py`` is newer) while the
top level copied them into the hand-off folder.

``tools/handoff.mk`` now makes the list itself, from the hand-off's own
copies of the two GDS files, which are the rule's prerequisites, in
``build/handoff/fast-eco/masks/`` where no other rule writes, with the
list's self-test, and copies it from there. No layout rule is reached, and
the list is that of the files handed off. ``fast-eco-masks`` and the mask
list's rules are unchanged.

With ``build/handoff`` moved to ``build/handoff.old``, ``make handoff -j 2``
built all four levels in an empty folder in 7 minutes 11 seconds with exit
0 (excerpt below), and ``make handoff -j 4 HANDOFF_THREADS=2`` did so again
in 5 minutes 11 seconds, with the same checksums in all four folders::

    make fast-spares fast-spares-selftest
    spare check failed on the spoiled layout, as it must
    cp build/fast/pnr/reports/7_eco_spares.txt build/handoff/fast/primdist.spares.txt
    make fast-eco-spares
    cp build/fast-eco/pnr/reports/8_metal_spares.txt build/handoff/fast-eco/primdist.spares.txt
    make mask-list mask-list-selftest MASK_BEFORE=build/handoff/fast/primdist.gds \
      MASK_AFTER=build/handoff/fast-eco/primdist.gds MASK_DIR=build/handoff/fast-eco/masks
    mask list: wrote build/handoff/fast-eco/masks/mask_list.txt.new: 6 layers differ (134 s)
    mask list: PASS no layer outside M1-M4 and V1-V3 differs
    mask-list-selftest: PASS
    cp build/handoff/fast-eco/masks/mask_list.txt build/handoff/fast-eco/primdist.masks.txt
    ...
    33b93da32ea61b804f5fd253617f6cc38b61875f4b167e40d51d7c6fef873c7b  primdist.gds
    5284da121879e3064fe7fa28565721bfd995dcf68aed37bb82bdfeaa0e2adae0  primdist.v

.. list-table::
   :header-rows: 1

   * - Level
     - Views but the GDS, against the integration notes
     - Against ``build/handoff.old``
     - GDS
   * - base
     - 11 of 11 equal
     - 12 of 12 equal
     - a copy of ``build/pnr/6_final.gds``
   * - eco
     - 11 of 11 equal
     - 12 of 12 equal
     - a copy of ``build/eco/pnr/7_eco.gds``
   * - fast
     - 11 of 11 equal
     - the old folder held views written on 24 December, before the
       grade's present layout (abstract and pin order equal)
     - a copy of ``build/fast/pnr/7_eco.gds``
   * - fast-eco
     - 11 of 11 equal
     - not in the old folder
     - a copy of ``build/fast-eco/pnr/8_metal.gds``

The two runs' views (their GDS copies too), spare lists and mask lists
are equal. The mask list equals the own checks' list in
``build/fast-eco/pnr/masks/`` and the integration notes' table (M2, M3, M4,
V1, V2, V3), and the spare lists hold 352 spares, 2 of them used in
revision 3. The GDS checksums differ from the integration notes' because
the notes list the streams of the clone of run 27.

Not checked
-----------

The logs of run 28 are not on this machine, so the second writer there is
taken from its record. The spare lists have no checksums in the
integration notes and were compared between the two runs alone. The spare
lists' hand-off rules still call make on
the layouts' own paths; their two calls share no content stamp, and every
stamp holds, so they remade nothing here. In this working tree, ``make
fast-eco-masks`` and the own checks would stream both GDS files again for
the same reason as above, and were not run. Sign-off was run on revision
3 for ``frozen`` alone, and ``make handoff-selftest`` and ``.ci/run`` were
not run. ``make fast-eco-same-instances`` runs the comparison among
revision 3's own checks (``signoff-scripts-fast-eco``).
