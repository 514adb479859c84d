Runs
====

One row per run that decided something. Figures are the flow's own reports
at the slow corner unless stated; ``n/r`` means the stage was not reached.
Each run has its record in this folder.

==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================
Run             Commit      Stage reached       WNS (ps)  TNS (ps)    Hold misses  Overflow  DRC   Area (um2)
==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================
synth-lanes     408539a     synthesis           n/r       n/r         n/r          n/r       n/r   cells 8,758 (LANES 3),
                                                                                                     11,098 (LANES 4)
place-lanes3    39ba8ec     detailed placement  +18.7     0           7 (ideal)    n/r       n/r   cells 9,120, core 39,424
route-1         39ba8ec     clock tree          -43       -23,000     -124 ps      n/r       n/r   hold buffers +2.8%
route-2         39ba8ec     clock tree          as        route-1     as route-1   n/r       n/r   as route-1
route-3         b05eaab     GDS, sign-off       -45.4     -100        -29.0 ps     0         0     cells 9,886, die 40,407
freeze-place    923c572+    detailed placement  +27.1     0           not read     n/r       n/r   cells 9,115, die 40,958
route-4         17e2aa0     GDS, sign-off       +14.3     0           -41.6 ps     0         0     cells 9,828, die 40,958
closure-1       6ef859c     GDS, sign-off       +27.7     0           none         0         0     cells 9,603, die 40,958
closure-2       443e345     GDS, sign-off       +25.3     0           none         0         0     cells 9,605, die 40,958
release-1       3e55b97     GDS, sign-off       +27.2     0           none         0         0     cells 9,606, die 40,958
closure-3       ce25ded     GDS, sign-off       +27.9     0           none         0         0     cells 9,611, die 40,958
release-2       563c781     GDS, sign-off       +27.9     0           none         0         0     cells 9,611, die 40,958
closure-4       647aad7     GDS, sign-off       +27.5     0           none         0         0     cells 9,611, die 40,958
release-3       cfbac53     GDS, sign-off       +27.5     0           none         0         0     cells 9,611, die 40,958
eco1-trial      25d60d0+    ECO, GDS            -492.1    n/r         n/r          0         n/r   cells +12 (mbist setup, SS)
eco1            8d98d1a     ECO, GDS, sign-off  +25.5     0           none         0         0     cells 9,612, die 40,958
release-4       e5b5564     ECO, GDS, sign-off  +25.5     0           none         0         0     cells 9,612, die 40,958
spares          324818c     spares, sign-off    +25.6     0           none         0         0     cells 9,774, die 40,958
release-5       c4bea2a     spares, sign-off    +25.6     0           none         0         0     cells 9,774, die 40,958
eco2-1          58bf971     ECO 2, GDS          met       0           none         0         10    slew 8 pins over (0.487 ns)
eco2-2          ffe97f3     ECO 2, GDS          +27.4     0           none         0         10+1  cells 9,774, die 40,958
eco2-3          20f2a99     ECO 2, GDS          n/r       n/r         n/r          0         0     cells 9,774, die 40,958
release-6       20f2a99     ECO 2, sign-off     +25.6     0           none         0         0     cells 9,774, die 40,958
release-7       bab0423     spares, sign-off    +5.1      0           none         0         0     cells 10,067, die 40,958;
                                                                                                     sign-off fails on 5 slew
                                                                                                     pins and clock slew at TT
release-8       4be8a62     spares, sign-off    +7.0      0           none         0         0     cells 10,069, die 40,958
==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================

The bench, coverage and mutant results on the RTL are in ``bench.rst``.

The route-1 figures are from a fresh timing session on the clock-tree
database (the repair log itself ended at +1.6 ps, see its record). Route-1 and
route-2 both stopped at global routing with DRT-0073. The route-3 figures are
the whole sign-off run's (setup at SS in ``func``, hold at FF, TNS as
sign-off's sum over the failing endpoints); its figures are also in
``signoff.csv``, written by ``signoff run --record``. Run freeze-place is
commit 923c572 with the frozen cell-area setting of the commit after it. The
route-4 figures are its whole sign-off run's (setup at SS, hold at FF, one
endpoint), with its record in ``signoff.csv``. The closure-1 figures are its
whole sign-off run's (hold +4.8 ps at FF). Run closure-2 is closure-1's
database after one round of the ECO with the keep-out split (commit
3e55b97's ECO script, run by hand as a second round); its figures are its
second whole sign-off run's, SIGNOFF PASS on commit 443e345 (hold +4.9 ps
at FF), and ``signoff.csv`` now holds them. Run release-1 is ``make
signoff`` from a clean checkout of commit 3e55b97 with an empty build folder
(SIGNOFF FAIL: slew open on 5 pins, and the committed models were
closure-1's); its figures are that run's, from its log. Run closure-3 is
one round of commit 9b11d79's ECO on the flow's routed database, run by
hand; its figures are its whole sign-off run's, SIGNOFF PASS on commit
ce25ded, and ``signoff.csv`` now holds them. Run release-2 is release 1.0: ``make
signoff`` from a clean checkout of commit 563c781 with an empty build folder
(SIGNOFF PASS), then ``signoff run --release`` on the same build; its
databases equal closure-3's byte for byte, and its figures are its ``make
signoff`` run's. Run closure-4 is one round of commit 558e5ee's ECO, whose only change to
the database is that 50 nets with a wire on a gcell line at one of their
pins are routed again, on the flow's routed database (``make eco final`` in
a copy of closure-3's build). It routed in one attempt, and its figures are
its whole sign-off run's, SIGNOFF PASS on commit 647aad7, which
``signoff.csv`` now holds. Run release-3 is release 1.0.1: ``make signoff`` from a clean
checkout of commit cfbac53 with an empty build folder (SIGNOFF PASS, the
ECO round in one attempt), with ``signoff run --release`` on the same build
beside it (SIGNOFF PASS); its sign-off figures equal closure-4's.

``layout_units.png`` is run release-8's placement (``make eco3-picture``):
the placed cells coloured by unit, the SRAMs and the keep-out outlined, and a
tick for each pin on its edge. ``ir_vdd.png`` and ``ir_vss.png`` are run
release-8's drop maps (``make ir-maps``), red being the worst drop of either
rail (12.9 mV), with each rail's landings and feed points in black.
``layout_route.png`` is route-4's routed layout and ``layout_place.png`` the
earlier floorplan of run place-lanes3, with the weight store turned.

The hand-off views and their checks are recorded by the run whose database
they come from. ``handoff-route-4.rst`` has the first views and the check of
the models against the block, ``handoff-release-2.rst`` release 1.0's views
and the abstract and models of release 1.0.1, and ``handoff-closure-4.rst``
closure-4's views and the stand-alone hand-off SDCs with their check. The
views of closure-1, release-3 and eco1 are in those runs' own records, and
``eco1_area.png`` is the area that ECO 1 changed.

Run eco1-trial is the first version of ECO 1 on release 1.0.1's final
database, with the run gated into the loaded flag that every reader sees; its
WNS is ``make eco1-paths``'s in mbist mode at SS, and its sign-off run was
stopped. Run eco1 is ECO 1 as committed (``make eco1`` on the database that
``make final`` rebuilt on this machine), with its whole sign-off run
``signoff run signoff/raiatea_npu_eco1.toml --record`` (SIGNOFF PASS), whose
figures ``signoff.csv`` holds under ``raiatea_npu_eco1``. Run
handoff-modes (``handoff-modes.rst``) is the first build and check of the
timing models of ``scan_shift`` and ``mbist``, on release 1.0.1's database.
Run release-4 is release 1.1: ``make signoff`` from a clean checkout of
commit e5b5564 with an empty build folder, which rebuilt release 1.0.1's
database and applied ECO 1 (SIGNOFF PASS in both configurations), with
``signoff run --release`` on both; its databases equal eco1's byte for byte,
and its figures are the ECO configuration's.

Run spares (``spares.rst``) is release 1.2's spare-cell stage on eco1's
database (``make spares``), with its whole sign-off run ``signoff run
signoff/raiatea_npu_spares.toml --record`` (SIGNOFF PASS), whose figures
``signoff.csv`` holds under ``raiatea_npu_spares``, and ``spares.png`` is its
picture of the clusters over the placed units (``make spares-picture``).
Run release-5 is release 1.2: ``make signoff`` on a clean clone with an
empty build folder, which built release 1.0.1's and ECO 1's stages at commit
86fff82 and then, moved to commit c4bea2a, added the spares and gave SIGNOFF
PASS in all three configurations, with ``signoff run --release`` on all
three; its databases equal the main build's byte for byte.

Runs eco2-1 and eco2-2 (``eco2.rst``) are ECO 2's metal-only stage on
release 1.2's database (``make eco2``) with sign-off's physical checks
(``--only``, no bench). Their DRC column gives the routing check's
corner-spacing conflicts and, for eco2-2, the deck's one M3.S.6 marker.
Neither is signed off. Run eco2-3 holds the other nets as regular nets with
FIXED wires; on the development build sign-off's ``routing`` and ``drc``
checks passed on it (``--only``), and its timing was read only in run
release-6, which built the same database byte for byte. ``eco2.png`` is run
eco2-3's changed area (``make eco2-picture``). Run release-6 is release 1.3:
``make signoff`` on a clean clone with an empty build folder, which built
release 1.0.1's, ECO 1's and the spare stages at commit 9eb9a99, and then,
moved to commit 20f2a99, applied ECO 2 and ran all four configurations
(``release-6.rst``).

Run release-7 is release 1.4: a new layout of ECO 3's RTL (``eco3.rst``) on
a clean clone, with two ECO rounds and the spare stage, whose sign-off
failed only on five slew pins at the keep-out's corner buffers and on clock
slew at TT (``release-7.rst``). Its first ECO round, with the flow's single
round, left setup at -20.5 ps and 12 slew pins; that database was replaced
and its figures are in the record. ``layout_units.png`` is now release-7's
placement (``make eco3-picture``).

Run release-8 is release 1.4 laid out again on a clean clone, with leaf
clock nets split at the keep-out after the tree and the ECO round's slew
violators buffered along their routed paths (``release-8.rst``). Its first
ECO stage, with a second buffer at the near corner of each keep-out split,
was stopped after one round that left setup at -387 ps, and the record gives
its figures. Its WNS is sign-off's setup at SS; hold at FF is +0.50 ps.
