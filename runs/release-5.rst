release-5: release 1.2
======================

Release 1.2 is commit c4bea2a: release 1.1's block with 105 clusters of
spare cells (``spares.rst``). The run was made in a clone beside the
project's, so that ``lock`` compared the project's copies, with ``build/`` a
link to a new, empty folder under ``/var/cache``. The specification's limit
files were copied with ``rsync`` first and equalled the committed ones.

The build was made in two steps. The clone was taken at commit 86fff82 at
01:55 UTC, and ``make eco1 eco-synth`` built release 1.0.1's database and
ECO 1 in it, up to 04:42. That took three starts: the first was stopped by
hand and the second by the kernel's out-of-memory killer, both in detailed
routing while the development build routed the spares beside it. Each start
went on from the last stage that had finished, since a stage's stamp is a
hash of its inputs. Nothing that those stages read changed between 86fff82
and c4bea2a. At 04:42 the clone was moved to c4bea2a (``git pull
--ff-only``) and ``make signoff`` ran. It found release 1.0.1's stages and
ECO 1 up to date and made everything of release 1.2 anew. The build folder
was never touched by hand.

``make signoff`` started at 04:42:48. The spare stage ran from 04:43 to
05:07, the hand-off views were built by 05:15 (``make -j 4
handoff-views``), and the three configurations ran side by side::

    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu_spares: 31 passed; not applicable: antenna, levels, faults

In release 1.2's configuration ``lock`` (2 of 2), ``rebuilt`` (19 of 19),
``frozen`` (13 of 13), ``goals`` (5 of 5) and ``record`` (18 of 18) passed.
Then the project's own scripts ran on the three databases, and ``make
signoff`` ended at 06:03:51 with exit 0, after 1 hour 21 minutes.

The build is the same as the development runs. Release 1.0.1's and ECO 1's
final databases are equal byte for byte to those of the main build folder,
and so are the spare stage's database, netlist and report (``6_spares.rpt``).
Every recorded figure equals run spares' and run eco1's, apart from the RTL
simulation's run time.

==========================  ======================  ======================  ======================
Figure                      raiatea_npu (1.0.1)     raiatea_npu_eco1 (1.1)  raiatea_npu_spares (1.2)
==========================  ======================  ======================  ======================
setup, func and mbist SS    +27.5 ps                +25.5 ps                +25.6 ps
setup, scan_shift SS        +0.93 ns                +0.93 ns                +0.93 ns
hold FF / TT / SS           +5.11 / +13.35 /        +4.48 / +13.31 /        +5.37 / +13.34 /
                            +25.60 ps               +25.56 ps               +25.59 ps
port skew SS / TT / FF      30.2 / 30.6 / 30.6 ps   30.4 / 30.9 / 30.8 ps   30.2 / 30.6 / 30.6 ps
clock slew TT               44.7 ps                 44.7 ps                 44.7 ps
placed cells                71,551                  71,561                  72,926
cell area                   9,611.1 um2             9,611.9 um2             9,774.2 um2
wire                        437,130 um              437,340 um              438,011 um
power, virus at TT          47.48 mW                47.48 mW                47.49 mW
IR drop VDD / VSS           1.88 / 1.72 %           1.88 / 1.72 %           1.88 / 1.72 %
frozen                      not applicable          10 of 10; 10 added,     13 of 13; 1,365 added,
                                                    0 moved, 52 rerouted    0 moved, 343 rerouted
==========================  ======================  ======================  ======================

The project's own scripts passed:

- the reset check, on the frozen RTL and on the patched one (15 control
  outputs known for 200 core cycles);
- the scan shift through all eight chains (1,416 cycles) on each database;
- ``scan-shift-timing`` on each database (28 BIST registers, hold +17.19 ps
  at FF, and on the spares' database the 210 spare flops counted apart);
- the SLVT share (15.67%, 15.67% and 15.38% of 71,551, 71,561 and 72,926
  cells);
- the floorplan check on each database, with 54.2% over the core less the
  keep-out and the 210 spare flops named outside the chains on release 1.2's;
- the clock report of release 1.0.1's tree;
- the reach check, with 0 of 71,561 logic cells beyond 25 um of a whole
  cluster (farthest 22.87 um) and a cluster inside each control unit's
  region.

``signoff run --release`` ran on each configuration on the same build, each
with its own ``--out``. The three were started side by side at 05:44, when
the configurations of ``make signoff`` had ended. With the own scripts
running as well, free memory fell under 1 GB, so the run of release 1.0.1's
configuration was stopped at 05:50 and started again at 06:00::

    SIGNOFF PASS raiatea_npu_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS raiatea_npu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report gives release as true. Release 1.2's and 1.1's took 38 and 39
minutes and release 1.0.1's 37 minutes, and their figures equal those of
``make signoff``'s runs, apart from the RTL simulation's run time.

Not run in this build: ``make virus-activity``, the IR maps, ``make
handoff-check`` and ``make handoff-sdc-check``. They ran in the main build on
the same database (``spares.rst``), whose views equal the ones built here.
