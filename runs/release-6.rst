release-6: release 1.3
======================

Release 1.3 is ECO 2 (``eco2.rst``): ``CNT_CLR`` acts once, ``WDROP``
clears with the clear write and ``CONFIG[7:4]`` reads the metal revision,
made in metal alone on release 1.2's spare cells. The build was made in a
clone beside the project's, so that ``lock`` compared the project's copies,
with ``build/`` a link to a new, empty folder under ``/var/cache``. The
specification's limit files were copied with ``rsync`` first and equalled
the committed ones.

Build
-----

The build was made in steps, and it is not one uninterrupted ``make
signoff`` from an empty folder.

- The clone was taken at commit 9eb9a99 at 14:42 UTC, and ``make eco1
  eco-synth spares`` started. At 15:11 the kernel's out-of-memory killer
  stopped its detailed routing of release 1.0.1's database, while a 30 GB
  trial of ECO 2's new routing method ran beside it on the development
  build.
- It was started again at 15:31 and went on from the last stage that had
  finished, since a stage's stamp is a hash of its inputs. Release 1.0.1's
  database was done at 16:36, ECO 1's at 16:59 and the spare stage's at
  17:32 (exit 0).
- At 17:45 the clone was moved to commit 20f2a99 (``git pull --ff-only``).
  Nothing that those stages read changed between 9eb9a99 and 20f2a99, and
  ``make signoff`` found them up to date. It synthesized ECO 2's RTL, ran the
  ECO 2 stage (17:56), built the hand-off views, ran the four
  configurations and the project's own scripts, and ended at 19:29.
- ECO 2's configuration had no row in ``signoff.csv`` yet, so its ``record``
  check failed in ``make signoff`` (exit 2), and that was its only failure.
  ``signoff run signoff/raiatea_npu_eco2.toml --record`` ran in the clone
  from 18:54 to 19:29 and gave SIGNOFF PASS. Its row was committed (commit
  b2b9f4b, ``signoff.csv`` only), and the clone was moved to it for the
  release runs.

The build folder was never touched by hand. The four final databases (and
their netlists and DEFs) equal the main build folder's byte for byte. ECO 2's
extracted parasitics differ only in the file's date line, and its GDS only in
the time stamps of its library and structure records (every other record
equal, read record by record). The views built by ``make signoff`` equal the
committed ones (``rebuilt``, 19 of 19).

ECO 2's stage
-------------

The tool's lines in the clone equal the development run eco2-3's::

    ECO2 PLAN: 9 entries, 19 spare cells, 41 nets to route, 0 clock nets among them
    ECO2 EQUIV: edited database against ECO 2's netlist: pass; against ECO 1's netlist: fail (must fail)
    ECO2 ROUTE: 71845 nets held with FIXED wires; cropped 151920 cells, 56561 wires, 272 nets and 75488 special boxes in 8.1 s; 36811 cells and 15284 held nets left; 41 nets to route
    ECO2 ROUTE: router's own markers 0
    ECO2 ROUTE DONE: 41 nets routed, held nets unchanged
    ECO2 WIRES: 41 nets copied, 667.6 um of wire
    ECO2 ROUTE CHECK: 0 conflicts of the changed nets with every net regular; 108 markers in the region name no changed net
    ECO2 ROUTE CHECK PASS

Sign-off
--------

``make signoff``::

    SIGNOFF FAIL raiatea_npu_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    SIGNOFF PASS raiatea_npu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/raiatea_npu_eco2.toml --record``::

    SIGNOFF PASS raiatea_npu_eco2: 30 passed; not applicable: antenna, levels, faults, record

In ECO 2's configuration ``lock`` (2 of 2), ``rebuilt`` (19 of 19),
``frozen`` (11 of 11: ports, pins, pin order, outline, placement, base
layers, clock tree, V7, M8, V8, M9, each with 0 changes), ``goals`` (7 of
7: 0 cells added, removed, resized or moved, 41 nets rerouted of at most 41),
``routing`` (6 of 6), ``drc`` (3 of 3) and ``lvs`` (7 of 7) passed. The
deck ran on 85 of the die's 425 windows, as sign-off draws them, and 15 of
those lie in ECO 2's region; the routing check reads the whole block. One
more draw on the development build's identical database (``signoff run
signoff/raiatea_npu_eco2.toml --only drc --seed 2``) passed too, on 85 other
windows, 18 of them in the region (counted from where each window's stock
markers lie). The rest of the region's windows were not run through the
deck.

``signoff run --release``, each with its own ``--out``, on the same build::

    SIGNOFF PASS raiatea_npu_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS raiatea_npu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report says release=True. ECO 2's (19:31 to 20:04) and release 1.0.1's
(19:46 to 20:06) ran at commit b2b9f4b. Release 1.2's and 1.1's ran from
19:04 to 19:37; they were started at 20f2a99, and the clone was moved to
b2b9f4b while they ran, which changed only ``signoff.csv`` by ECO 2's rows.
The figures equal ``make signoff``'s.

==========================  ==================  ==================  ==================  ==================
Figure                      raiatea_npu (1.0.1) raiatea_npu_eco1    raiatea_npu_spares  raiatea_npu_eco2
                                                (1.1)               (1.2)               (1.3)
==========================  ==================  ==================  ==================  ==================
setup, func and mbist SS    +27.5 ps            +25.5 ps            +25.6 ps            +25.6 ps
setup, scan_shift SS        +0.93 ns            +0.93 ns            +0.93 ns            +0.93 ns
hold FF / TT / SS           +5.11 / +13.35 /    +4.48 / +13.31 /    +5.37 / +13.34 /    +5.37 / +13.34 /
                            +25.60 ps           +25.56 ps           +25.59 ps           +25.59 ps
port skew SS / TT / FF      30.2 / 30.6 /       30.4 / 30.9 /       30.2 / 30.6 /       30.2 / 30.6 /
                            30.6 ps             30.8 ps             30.6 ps             30.6 ps
clock slew TT               44.7 ps             44.7 ps             44.7 ps             44.7 ps
placed cells                71,551              71,561              72,926              72,926
cell area                   9,611.1 um2         9,611.9 um2         9,774.2 um2         9,774.2 um2
wire                        437,130 um          437,340 um          438,011 um          438,296 um
power, virus at TT          47.48 mW            47.48 mW            47.49 mW            47.49 mW
IR drop VDD / VSS           1.88 / 1.72 %       1.88 / 1.72 %       1.88 / 1.72 %       1.88 / 1.72 %
frozen                      not applicable      10 added, 0 moved,  1,365 added,        0 added, removed,
                                                52 rerouted         0 moved, 343        resized or moved,
                                                                    rerouted            41 rerouted
==========================  ==================  ==================  ==================  ==================

ECO 2's figures in the table equal release 1.2's but for the wire (285 um
more). Its setup at SS is 0.001 ps less (+25.572 against +25.573 ps), and at
TT 0.9 ps less (+142.2 against +143.1 ps), both far from binding. The
logic cell count of ECO 2's synthesis is 64,636 (74,468 cells in all).

Own scripts and hand-off
------------------------

``make signoff`` ran the project's own scripts on all four databases, and all
passed. On ECO 2's database: the scan flush through all eight chains (the
changed ``CTRL`` flop, ``u_cdc.ctrl_q[3]``, stays in chain 0 at its place), the SLVT share (15.38%), the
floorplan check, ``scan-shift-timing`` (the 28 BIST registers with the gate
open: hold +5.37 ps at FF) and the reach check. The reach check found the 19
cells used and only them, and lists what lost its cover: 560 logic cells
beyond 25 um of a complete cluster (farthest ``input291``, 41.74 um), 113 of
them registers, and no complete cluster inside ``u_ring``'s region. Its
verdict line is ``SPARES REACH PASS``, since after a metal-only change it
lists the cells that lost their cover and fails only when the cells used
differ from the stage's list.

``make handoff-check`` (36 comparisons, model minus block 0.0 ps, and the
abstract check) and ``make handoff-sdc-check`` (within -0.001 to +0.001 ps in
every mode and corner) passed on the views from ECO 2's database, run on the
development build, whose database is the same. The abstract equals release
1.2's byte for byte, and the timing models moved by at most 0.22 ps.
