closure-1: scan order by clock leaf, tree round the keep-out, ECO rounds
=======================================================================

Run route-4 left three classes of miss at sign-off: one hold miss on a scan
link, port-register skew 2 ps over its limit at SS, and seven pins over the
slew limit at SS. This run takes the same placement (commit 356e702 changes
nothing before the clock tree) through a new tree stage, routing and the ECO
in rounds.

Hold on the scan link
---------------------

The miss was ``g_lane[2].u_lane.out_word[49]`` to ``u_frow.r1_edge_zero/SI``,
-41.6 ps at FF. The first question was whether the ECO's routing had moved the
clocks. A fresh session on each database with the ECO's own extraction, at
FF without derates, gave these clock arrivals (ps)::

                                      before ECO routing   after
    g_lane[2].u_lane.out_word[49]          235.9           237.2
    u_frow.r1_edge_zero                    287.8           288.6

The routing moved them by about 1 ps, so the miss was not the clock's. Both
registers sit south of the keep-out, but the launching one is behind the
lane clock gate and the capturing one is on the ungated tree, about 52 ps
later at FF before derates. Stitching by location after placement cannot see
that. Of the 8,118 links of the chains, 3,646 joined flops of two different
clock leaves.

The chains are now reordered once the tree is built (``flow/scan_order.tcl``).
Each chain keeps its flops and its last flop and is retaken a leaf at a time:
the nearest leaf next, with a penalty of 1 um for each picosecond by which
its clock comes more than 10 ps after the current leaf's. From the tree
stage's log::

    [INFO FLW-0912] Scan chains: links 18254 um and 3646 between leaves before,
                    16763 um and 672 after.

The tree stage's hold repair then inserted 2,207 buffers, against 5,045 in
route-4.

Port-register skew
------------------

The west ``u_frow`` input registers were the late ones (``in_data[15]`` at
406.2 ps against a port-register mean of 348.6 ps at SS in sign-off). Their
clock path went from the tree's root east of the keep-out to a level-1
buffer on its north edge, then to a level-2 buffer on its south edge, so the
net between the two went round the keep-out. Both buffers had been moved to
the centroid of their loads, which fell inside the keep-out, and legalized
to the nearest edge. Such a buffer is now put beside whichever edge gives
the shortest path round the keep-out from its driver to its farthest load
(``flow/post_cts.tcl``, three buffers moved). At the tree stage, with
placement parasitics at SS::

                                   route-4   closure-1
    u_frow.in_data[15] clock (ps)    407.2       393.0
    all registers, mean (ps)         373.7       369.7

From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, ps)::

    corner clock     clock pins  count      min     mean      max     skew
    slow   core_clk  registers    8118    327.6    369.7    407.9     80.3
    slow   core_clk  SRAMs          12    362.2    375.7    383.6     21.4
    fast   core_clk  registers    8118    204.6    236.3    259.0     54.4
    fast   core_clk  SRAMs          12    231.5    243.3    251.3     19.8

Register skew at SS is unchanged (80.4 ps in route-4). The latest registers
are now ``u_mbist``'s, north-east of the keep-out, and the earliest are in
the lanes. The tree keeps the builder's topology, and a tree built round the
keep-out from the start was not tried.

Slew
----

Each of route-4's seven pins was on a net that joins cells on opposite sides
of the keep-out, for example::

    _074603_ (NOR2x1) at (114.4, 90.2) -> wire13926/A at (53.2, 90.5)
    _119060_ (OA211x2) at (77.2, 138.0) -> _119064_/A at (77.4, 44.8)

The placer puts such cells against the keep-out's edges, and the routed wire
goes round it, so it is far longer than the estimate that the repair used.
The ECO's ``repair_design`` now keeps a 20% slew margin against its own
extraction, and the ECO repeats until its extraction is clean.

Routing
-------

Global routing had no overflow (16.98% usage, 558,307 um of guides).
Detailed routing on 14 threads went from 24,364 violations after the first
pass to 0 in about 90 minutes.

ECO
---

The ECO now runs in rounds. This run used one round (``make final
ECO_ROUNDS=1``), since a second would have taken about 45 minutes more than
the session had. The round's first attempt stopped in the router's second
pass::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.acc\[96\]$_SDFFE_PN0P_/SI does not have access point

That pin was on no net the round had changed. The stage now runs such a
round again with the named pins' nets routed again too, and the second
attempt, with the same repair, routed to 0 violations (2,954, 206, 109, 0)
in 34 minutes. From ``5_4_eco.rpt`` (ps)::

    ECO round 1 on 5_3_fillcell.odb: 96 cells new, 1 resized, 0 moved, 0 removed; 93 nets routed again, 0 of them clock nets
    round 1 before slow  setup WNS    -90.7 TNS     -199.3  hold WNS     19.5 TNS        0.0 (ps)
    round 1 before fast  setup WNS    213.8 TNS        0.0  hold WNS      2.1 TNS        0.0 (ps)
    round 1 after slow  setup WNS      3.6 TNS        0.0  hold WNS     26.0 TNS        0.0 (ps)
    round 1 after fast  setup WNS    216.0 TNS        0.0  hold WNS      4.8 TNS        0.0 (ps)

Before the ECO no hold path failed at FF (route-4 had -24.4 ps on 940
endpoints at the same point), and the ECO inserted 8 hold buffers against
route-4's 348. The setup miss was again the lane clock gates' enable,
bypassed as in route-4. The slew repair found 87 nets over the limit less its
margin and buffered 86 of them. Its own extraction afterwards still showed 17
pins over 0.32 ns at SS, the worst ``place8683/A`` at 0.486 ns. That net is
the ``scan_enable`` tree: ``wire11171`` at (31.5, 6.8) drives five buffers,
one of them (``place8683``) at the keep-out's north edge and the rest south
of it. The second worst is a functional net driven from the keep-out's north
edge into cells at y = 16 to 50 um. ``repair_design`` reads the extracted
parasitics for the nets it starts from, but has no parasitics for the nets
that it makes (``EST-0027``, wire load models), so a buffer that it adds on a
net round the keep-out is judged as if its wires had no length. A scratch
run of ``repair_design`` on the round's result cleared these pins in its
own view and left new ones at 0.351 ns on the nets that it had made.

Sign-off
--------

``signoff run signoff/raiatea_npu.toml -j 10 --record`` on commit 6ef859c's
GDS, in func, scan_shift and mbist at SS, TT and FF, gave SIGNOFF FAIL. The
groups ``slack`` and ``clocks`` failed only on their pending rows, which
nothing failed under any more, and the rows are gone. ``electrical`` stays
open on slew. Every other group passed. Figures, all from that run:

=============================  =====================  =====================
Figure                         route-4                closure-1
=============================  =====================  =====================
setup, SS (func, mbist)        +14.3 ps               +27.7 ps
hold, FF                       -41.6 ps               +4.8 ps
hold, TT                       -28.2 ps               +13.7 ps
port-register skew, SS         57.6 ps (limit 55.6)   29.2 ps
port-register skew, FF         51.5 ps                29.9 ps
register skew, SS              97.8 ps                61.1 ps
mean clock arrival, SS / FF    349 / 227 ps           337 / 217 ps
clock slew, TT                 49.0 ps                44.6 ps
pins over the slew limit, SS   7 (worst 0.381 ns)     17 (worst 0.486 ns)
pins over the slew limit, TT   0                      1 (0.425 ns)
placed cells                   74,585                 71,478
cell area                      9,828 um2              9,603 um2
wire                           438,965 um             437,194 um
power, virus, TT               47.64 mW               47.48 mW
IR drop, VDD / VSS             1.88% / 1.74%          1.88% / 1.73%
DRC, routing, LVS              clean                  clean
=============================  =====================  =====================

The hold slack at FF, 4.8 ps, is the margin that the ECO keeps for the die
top (5 ps against its own extraction). The port registers' worst is now
``u_frow.in_data[28]`` at 366.1 ps against a mean of 336.9 ps at SS.

The project's own scripts on ``6_final.odb`` all passed: the four-state
reset check, scan shift through all eight chains in the order written after
the tree (``scan_chains_cts.txt``), the floorplan check, the SLVT share
(15.68% of 71,478 cells) and the clock report.

IR drop
-------

At 1.25 times virus power (static drop is linear in current), VDD drops
2.35% and VSS 2.16%, within the specification's 3%. The worst VDD node is
the leaf buffer of an SRAM clock pin at (150.4, 98.8) um, beside the west
weight-store bank, and the worst VSS node is a lane's clock buffer south of
the keep-out at (52.9, 24.0) um. The limit holds, so no change was made
at the hot spots. The maps are ``ir_vdd.png`` and ``ir_vss.png``.

Hand-off views
--------------

The views were built again from this run's database (``make handoff-views
handoff-update``), and ``make handoff-check`` passed on them. Model minus
block, in ps:

======  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup
======  ===============  ===============  ===============
SS      +7.0 to +38.0    +9.1 to +26.9    +4.1 to +8.0
TT      +5.2 to +27.0    +6.0 to +20.2    +0.6 to +5.0
FF      +4.3 to +21.8    +4.1 to +16.7    -0.4 to +3.1
======  ===============  ===============  ===============

The abstract again had 213 pins on their edges, VDD and VSS on M9 and the
keep-out obstructed on M1 to M9. The block's reference arrivals of
``core_clk`` were 360.9 / 312.9 ps at SS, 278.4 / 240.7 ps at TT and
232.0 / 201.2 ps at FF (late / early). The whole sign-off run found the
committed views equal to the ones built (``rebuilt``, 4 of 4). Output hold
was still not compared and the input arcs still had no derate, as in
``handoff-route-4.rst``.

Open
----

Slew stays open after two attempts (route-4 without margin, closure-1 with
a 20% margin). A second ECO round was not run. It would start from
extracted parasitics again, but judges the buffers that it adds in the same
way, so it is not known whether rounds converge. A repair that takes the
keep-out into account (buffers placed on the route round it, or the nets'
cells kept on one side of it at placement) was not tried.
