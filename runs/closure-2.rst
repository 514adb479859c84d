closure-2: slew repaired at the keep-out
========================================

Run closure-1 left one class of miss at sign-off: 17 pins over the 0.32 ns
slew limit at SS, the worst ``place8683/A`` at 0.486 ns. Two attempts had
not cleared it (route-4 without a slew margin, closure-1 with a 20% margin
in the ECO's ``repair_design``). This run is the third attempt. It starts
from closure-1's routed database after its ECO round (``5_4_eco_1.odb``,
commit 6ef859c's flow) and runs one ECO round of commit 3e55b97 on it.

Diagnosis
---------

A session on ``5_4_eco_1.odb`` with the round's own extraction listed the
nets of the 17 pins, with their drivers and loads (um)::

    net11170  driver wire11171 BUFx2 at (31.5, 6.8), 5 loads:
              place8683 at (83.3, 112.0), north of the keep-out;
              place8854 (85.5, 53.5), place8689 (83.6, 31.6) south of it;
              place8660 (48.9, 14.0), place8610 (36.0, 6.5)
    net11145  driver wire11146 BUFx2 at (76.4, 112.0), on the north edge,
              5 loads at x = 75.7 to 76.4, y = 15.7 to 50.2, south of it
    _005744_  driver g_lane[0].u_lane.out_word[25] (SDFHx1, QN) at
              (50.9, 86.9), west of the keep-out; loads wire11164 at
              (109.6, 83.7), east of it, and the next scan flop beside it

and three more nets of the same kind (``net11122``, ``net11169``,
``net11157``). The keep-out, x = 53.6 to 109.5 um and y = 55.6 to 111.8 um,
is an obstruction on every metal layer, so the routed wire between loads on
opposite sides of it goes round it. ``repair_design`` sizes and buffers a net
by a Steiner tree that runs straight through the keep-out: for net11170 the
branch from the south loads up to ``place8683`` is 58 um in the estimate
and about 110 um routed. Its 20% margin cannot make up for a wire twice as
long as judged, and a buffer that it adds gets the same straight estimate.

Fix
---

``flow/eco.tcl`` now splits such nets before ``repair_design``. For each net
with a slew violation in the round's extraction, the loads that face the
keep-out's far side from the driver (north against south within its span,
or west against east), or for a driver beside a corner the farther of two
facing groups, go to a new buffer placed 1 um outside the keep-out's corner
on the shorter way round. Neither the driver's net nor the new one then has
a Steiner tree that crosses the keep-out, and ``repair_design`` sizes both
from the length that they will be routed at. From the round's log::

    [INFO FLW-0917] net11170: 1 loads on the keep-out's N side, away from the driver, go to a buffer at (52.6, 112.8) um.
    [INFO FLW-0917] net11145: 5 loads on the keep-out's S side, away from the driver, go to a buffer at (52.6, 54.6) um.
    [INFO FLW-0917] _005744_: 1 loads on the keep-out's E side, away from the driver, go to a buffer at (110.5, 112.8) um.
    [INFO FLW-0917] net11122: 3 loads on the keep-out's S side, away from the driver, go to a buffer at (52.6, 54.6) um.
    [INFO FLW-0917] net11169: 1 loads on the keep-out's N side, away from the driver, go to a buffer at (52.6, 112.8) um.
    [INFO FLW-0917] net11157: 2 loads on the keep-out's E side, away from the driver, go to a buffer at (110.5, 54.6) um.
    [INFO FLW-0918] 6 of 6 nets with slew violations split at the keep-out.

``repair_design`` (20% margin) then found 40 nets over the limit less its
margin, resized 2 cells and inserted 13 buffers. Hold repair added 2 buffers.
The round routed 18 nets again, in 33 minutes on 14 threads (8 violations
after the first pass, 0 after the second), and took 41 minutes in all.

The round was run by hand as round 2 (``ECO_ROUND=2`` through the flow's
``run`` target, then ``do-finish do-gds``), because ``make`` would start the
ECO again from round 1. Commit 3e55b97's flow runs the split in its first
round, on the routed database before any repair, so a clean ``make`` does
not rebuild this database; the release run is that flow's own result.

From ``5_4_eco.rpt`` (ps)::

    ECO round 2 on 5_4_eco_1.odb: 21 cells new, 2 resized, 0 moved, 0 removed; 18 nets routed again, 0 of them clock nets
    round 2 before slow  setup WNS      3.6 TNS        0.0  hold WNS     26.0 TNS        0.0 (ps)
    round 2 before fast  setup WNS    216.0 TNS        0.0  hold WNS      4.8 TNS        0.0 (ps)
    round 2 after slow  setup WNS      3.9 TNS        0.0  hold WNS     26.0 TNS        0.0 (ps)
    round 2 after fast  setup WNS    215.8 TNS        0.0  hold WNS      4.9 TNS        0.0 (ps)

and its extraction showed no pin over the slew or capacitance limit
(``ECO CLEAN``). The session then stopped with a Tcl parse error after
``ECO DONE``: ``flow/eco.tcl`` had been edited (two comment lines) while the
session was reading it. The database and extraction had been written before;
the committed file parses whole.

Sign-off
--------

First whole run, ``signoff run signoff/raiatea_npu.toml -j 6 --record`` on
commit 3e55b97 with closure-2's GDS: SIGNOFF FAIL, 27 groups passed.
``electrical`` failed only on its pending row (``nothing fails under the
pending row raiatea_npu:electrical: remove the row``), and ``rebuilt`` on
the committed Liberty models, which were closure-1's: 82 to 164 entries per
corner differed by 1.3 to 2.0 ps (for example ``wld_valid`` setup at FF,
-128.82 against -127.51 ps). The LEF was equal. Commit 443e345 removed the
row and took closure-2's models into ``views/`` (``make handoff-update``).

Second whole run, the same command on commit 443e345 with the same GDS:
SIGNOFF PASS, 29 groups passed (``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` not applicable), in 51 minutes on 6 jobs. Only the
``aspect`` row (the project's own outline target, design review R1) stays
in ``signoff/pending``. Its figures equal the first run's to the digit.

=============================  =====================  =====================
Figure                         closure-1              closure-2
=============================  =====================  =====================
pins over the slew limit, SS   17 (worst 0.486 ns)    0 (worst 0.318 ns)
pins over the slew limit, TT   1 (0.425 ns)           0 (worst 0.268 ns)
pins over the slew limit, FF   1 (0.397 ns)           0 (worst 0.253 ns)
setup, SS (func, mbist)        +27.7 ps               +25.3 ps
setup, scan_shift, SS          +0.93 ns               +0.93 ns
hold, FF                       +4.8 ps                +4.9 ps
hold, TT                       +13.7 ps               +13.7 ps
hold, SS                       +26.0 ps               +26.0 ps
port-register skew, SS / FF    29.2 / 29.9 ps         29.5 / 30.2 ps
register skew, SS              61.1 ps                61.0 ps
clock slew, TT                 44.6 ps                41.5 ps
placed cells                   71,478                 71,499
cell area                      9,603 um2              9,605 um2
wire                           437,194 um             436,836 um
power, virus, TT               47.48 mW               47.48 mW
IR drop, VDD / VSS             1.88% / 1.73%          1.88% / 1.72%
DRC, routing, LVS              clean                  clean
=============================  =====================  =====================

The closure-2 column is the second whole run's (``signoff.csv``). The worst
slew at SS, ``_119467_/A`` at 0.318 ns, is 2 ps under the limit on a net
that had no violation and was not split or repaired, so the margin there is
thin.

The project's own scripts on closure-2's ``6_final.odb`` all passed: the
four-state reset check, scan shift through all eight chains in the order of
``scan_chains_cts.txt``, the SLVT share and the floorplan check.

IR drop
-------

At 1.25 times virus power VDD drops 2.35% and VSS 2.16%, against the
specification's 3%. The worst nodes are those of closure-1 (the leaf buffer
of an SRAM clock pin at (150.4, 98.8) um for VDD, a lane clock buffer south
of the keep-out at (52.9, 24.0) um for VSS), so no change was made at the
hot spots. The maps ``ir_vdd.png`` and ``ir_vss.png`` are closure-2's.
