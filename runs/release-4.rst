release-4: release 1.1
======================

Release 1.1 is commit e5b5564: release 1.0.1's block with ECO 1, in which a
BIST run clears ``STATUS.LOADED`` (``eco1.rst``). The run was made from a
clean clone of that commit in a folder beside the project's, so that
``lock`` compared the project's copies, with ``build/`` a link to a new, empty
folder under ``/var/cache``. The specification's limit files were copied with
``rsync`` first and equalled the committed ones.

``make signoff`` started at 22:10 UTC. It rebuilt release 1.0.1's database
(``make final``, to GDS by 23:32, the ECO round of the flow in one attempt),
synthesized the patched RTL, applied ECO 1 (``make eco1``, 23:32 to 23:56),
built the hand-off views (``make -j 4 handoff-views``, 6 minutes) and ran both
configurations side by side from 00:02::

    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS raiatea_npu_eco1: 31 passed; not applicable: antenna, levels, faults

In the ECO's run ``lock`` (2 of 2), ``rebuilt`` (19 of 19), ``frozen`` (10 of
10), ``goals`` (5 of 5) and ``record`` (18 of 18) passed. Then the project's
own scripts ran on both databases.

The build is the same as run eco1's. ECO 1's report is identical line for
line (10 cells new, 0 start cells moved, 50 fill cells taken out, 21 nets
routed again), and both final databases, release 1.0.1's and ECO 1's, are
equal byte for byte to those of the main build folder that run eco1 signed
off. The 19 views built here equal the committed ones, and every recorded
figure equals eco1's.

==========================  ===============================  ===============================
Figure                      raiatea_npu (1.0.1 database)     raiatea_npu_eco1 (release 1.1)
==========================  ===============================  ===============================
setup, func and mbist SS    +27.5 ps                         +25.5 ps
setup, scan_shift SS        +0.93 ns                         +0.93 ns
hold FF / TT / SS           +5.11 / +13.35 / +25.60 ps       +4.48 / +13.31 / +25.56 ps
port skew SS / TT / FF      30.2 / 30.6 / 30.6 ps            30.4 / 30.9 / 30.8 ps
clock slew TT               44.7 ps                          44.7 ps
placed cells                71,551                           71,561
cell area                   9,611.1 um2                      9,611.9 um2
wire                        437,130 um                       437,340 um
power, virus at TT          47.48 mW                         47.48 mW
IR drop VDD / VSS           1.88 / 1.72 %                    1.88 / 1.72 %
coverage lines / branches   99.93 / 99.48 %                  99.93 / 99.48 %
mutants, all draw           26 of 30 (86.7 %)                27 of 30 (90 %)
frozen                      not applicable                   10 of 10; 10 cells added,
                                                             0 moved, 52 nets rerouted
==========================  ===============================  ===============================

``make signoff`` ended at 00:32 with exit 0, after 2 hours 22 minutes. The
project's own scripts passed on both databases:

- the reset check, on the frozen RTL and on the patched one (15 control
  outputs known for 200 core cycles, and the run without reset failed);
- the scan shift through all eight chains (1,416 cycles);
- ``scan-shift-timing`` (28 BIST registers, hold +44.57 / +26.45 / +17.19 ps
  at SS / TT / FF, setup in 5,683.59 ps at SS);
- the SLVT share (15.67% of 71,551 and of 71,561 cells);
- the floorplan check;
- the clock report of release 1.0.1's tree, which ECO 1 keeps.

``signoff run --release`` then ran on both configurations on the same build,
each with its own ``--out``, side by side from 00:25, and both passed with
the same figures::

    SIGNOFF PASS raiatea_npu_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS raiatea_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's took 28 minutes, and release 1.0.1's 30 minutes.

``make handoff-check`` on the views of this build passed: model minus block
-0.0 to +0.0 ps in all 36 comparisons (three modes, three corners, four
arcs), and the abstract check passed (16 minutes 39 seconds). ``make
handoff-sdc-check`` passed in every mode and corner, hand-off minus sign-off
within -0.001 to +0.002 ps (22 minutes).

Not run in this build: ``make virus-activity`` and the IR maps (run eco1's,
from the same database), ``make eco1-paths`` (run eco1's, same database) and
``make handoff-check-test`` (run handoff-modes).
