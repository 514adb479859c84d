release-2: release 1.0 from a clean checkout
=============================================

Commit 563c781 was cloned into a new folder with an empty build folder (a
link to a new folder under ``/var/cache``), and ``make signoff`` ran there
from 14:20 to 18:35, on an otherwise quiet machine. Then ``signoff run
signoff/raiatea_npu.toml --release`` ran on the same checkout and build,
with ``--out`` to a folder of its own so that the first run's reports stayed.

Flow
----

The flow took 3 h 27 min to GDS: synthesis 6 min, floorplan 4 min,
placement 21 min (global placement 12), the clock tree 6 min, global routing
8 min, detailed routing 70 min, the ECO stage 83 min and the last stage
8 min. The ECO round's first attempt stopped after 37 minutes with DRT-1231
on ``g_lane[2].u_lane.acc[96]$_SDFFE_PN0P_/SI``, as in runs closure-1 and
release-1, and its second attempt, with that pin's net routed again from the
start, ended clean::

    ECO round 1 before slow  setup WNS    -90.7 TNS     -199.3  hold WNS     19.5 TNS        0.0 (ps)
    ECO round 1 before fast  setup WNS    213.8 TNS        0.0  hold WNS      2.1 TNS        0.0 (ps)
    ECO cells: 169 new, 1 resized, 0 moved, 0 removed; 92 nets to route again
    ECO round 1 after slow  setup WNS      5.3 TNS        0.0  hold WNS     25.6 TNS        0.0 (ps)
    ECO round 1 after fast  setup WNS    214.2 TNS        0.0  hold WNS      5.1 TNS        0.0 (ps)
    ECO CLEAN

Every database of this build was compared with run closure-3's, which was
made on another checkout with the ECO round run by hand:
``3_4_place_resized.odb``, ``4_cts.odb``, ``5_3_fillcell.odb``, the ECO's
database and ``6_final.odb`` are equal byte for byte, as is the final
netlist; ``6_final.spef`` differs only in its date line, and
``6_final.gds`` only in its date records (every other GDS record equal).
The hand-off abstract and the three Liberty models built here equal the
committed ``views/``.

Verdict of ``make signoff``
---------------------------

``signoff run signoff/raiatea_npu.toml -j 8`` (35 minutes): SIGNOFF PASS, 29
groups passed; ``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults``
not applicable. ``lock`` was not applicable because the clean checkout's
folder has no copy of the specification's limits beside it; ``signoff run
signoff/raiatea_npu.toml --only lock`` on a checkout of the same commit
that has them gave PASS (2 of 2 items). Only the ``aspect`` row is in
``signoff/pending``.

The project's own scripts that ``make signoff`` runs after it all passed on
this build's ``6_final.odb``: the four-state reset check (15 control outputs
known for 200 core cycles after reset), scan shift through all eight chains
(1,159 flops each in chains 0 to 5, 1,160 in chain 6, 100 in chain 7,
1,416 cycles), the SLVT share (15.67% of 71,551 cells, at most 28%), the
floorplan check and the clock report.

==============================  ===========================================
Figure                          release-2
==============================  ===========================================
setup, SS (func, mbist)         +27.9 ps
setup, scan_shift, SS           +0.93 ns
hold, func and mbist, FF/TT/SS  +5.1 / +13.4 / +25.6 ps
hold, scan_shift, FF            +4.36 ps
slew                            0 pins over 0.32 ns; worst 0.274 ns at SS
port-register skew, SS / FF     30.3 / 30.7 ps (limit 55.6)
register skew, SS               62.4 ps
clock slew, TT                  44.8 ps (limit 60)
core_clk mean arrival           337 / 259 / 217 ps at SS / TT / FF
placed cells, logic cells       71,551, 64,898
cell area, wire                 9,611 um2, 437,143 um
power, virus, TT                47.49 mW (SRAMs 23.54 mW)
IR drop, VDD / VSS              1.88% / 1.72% (2.35% / 2.16% at 1.25 x)
DRC, routing, LVS               clean
bench lane rate                 97.76% (power virus), 92.25% (sparse)
==============================  ===========================================

These equal closure-3's figures, as the databases do.

Verdict of ``signoff run --release``
------------------------------------

``signoff run signoff/raiatea_npu.toml --release -j 8 --out
build/signoff_release`` on the same checkout and build, 18:35 to 19:12:
SIGNOFF PASS, 29 groups passed, exit 0, with the same not-applicable groups
and the same figures as the first run. ``rebuilt`` passed (the four
committed views equal the ones built), and no check failed, so the release
bars, under which nothing may be open, found nothing open.

The ``aspect`` row in ``signoff/pending`` matches no item of the command's
checks: the command does not judge the outline's aspect ratio, so the row
did not stop the release run. The specification's near 2:1 outline is still
not met (1.46:1, design review R1), and the block is not signed off in that
respect.

What this run does not show
---------------------------

- The ECO round's first attempt always stops on DRT-1231 at the same pin,
  and the stage gets through only by its second attempt, which costs about
  40 minutes a clean build.
- The outline is 1.46:1, not near 2:1 (``aspect`` in ``signoff/pending``,
  design review R1): the block is not signed off in that respect, although
  the release run passed, since the command does not measure it.
- The lock was compared on another checkout of the same commit, not in the
  release run itself.
