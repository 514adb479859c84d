closure-4: the ECO round routed in one attempt
==============================================

Every clean build so far stopped the ECO round's first attempt with DRT-1231
in the router's third pass, on the same pin, and only the second attempt,
with that pin's net routed again, got through (release-2's log)::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.acc\[96\]$_SDFFE_PN0P_/SI does not have access point

Cause
-----

No cell of the round is near that flop: its neighbours within 3 um are the
same in ``5_3_fillcell.odb`` and after the ECO, and the flop itself is not
moved or resized. What is special is the net's own wire. The route stage
left net ``_002693_`` reaching the pin on M2, with a wire point at x =
80.940 um, which is a gcell line (gcells are 0.57 um wide). The pin's M2
shape runs from x = 80.819 to 80.942 um, so the line cuts it 2 nm from its
east end, and the pin's preferred access point is at (80.865, 43.317) um
on M1, west of the line. The router's worker boxes are whole gcells, and a worker takes
in every pin that a wire end inside its box touches, then looks for that
pin's access points inside the box (the router's ``initNet_term``, which
raises DRT-1231). For a worker whose box starts at x = 80.940 um, the wire
end touches the pin but no access point is inside, and the router stops.
That a third-pass box starts on this line was inferred from the place of
the stop and not traced inside the router.

Fix
---

Before it routes, ``flow/eco.tcl`` now looks for every signal net whose
wire has a point on a gcell line that cuts one of the net's own pin shapes
on the same layer, and routes those nets again from their access points
along with the nets that the round changed. On the routed database there
are 50 such nets, ``_002693_`` among them, and the search takes about a
minute. A retry after DRT-1231 stays in ``make eco`` for any other pin, but
it now prints a warning and the round's report says whether the round
routed in its first attempt.

Keep-out detours
----------------

Run closure-3's record said that some repair buffers of the second
keep-out split sat on the keep-out's north or east edge with their loads
south of it, so that some paths would go round the keep-out twice. The new
``make keepout-detours`` looks for such paths in a final database: a
driver on one side of the keep-out, a buffer on the opposite side (directly
or through buffers beside a corner), and a load back on the driver's side.
It reports the setup slack at SS and the hold slack at FF through each
one. On release-2's database it found none. Each buffer that closure-3's
record meant (``wire11146`` and the like) is fed from its own side of the
keep-out, so its path goes round only once, after the split. The record's
remark was therefore a reading of the split's log and was wrong.

The second split now first moves any buffer made by the round whose own
driver and every load lie on the keep-out's far side to its loads, and only
then splits. In this round no buffer met that condition, so nothing moved
and the cells are those of release-2. ``make keepout-detours-test`` moves
a buffer south of the keep-out, away from its driver and loads in the
north, and checks that the report names it.

=================================  =================  =================
Paths round the keep-out twice     release-2          closure-4
=================================  =================  =================
found by ``make keepout-detours``  0                  0
setup, func, SS (all paths)        +27.91 ps          +27.51 ps
hold, func, FF (all paths)         +5.13 ps           +5.11 ps
=================================  =================  =================

Run
---

``make eco final`` with commit 558e5ee's ECO script on the route stage's
database (``5_3_fillcell.odb``, equal to release-2's), in a build folder
copied from closure-3's, 14 threads. The round ran from 01:00 to 01:50 in a
single attempt, 37 minutes of it detailed routing, against 83 minutes in two
attempts in release-2. From its report::

    ECO round 1 on 5_3_fillcell.odb: 169 cells new, 1 resized, 0 moved, 0 removed; 141 nets routed again, 0 of them clock nets, 50 for a wire on a gcell line at a pin; 0 repair buffers moved to their loads' side of the keep-out; first attempt
    round 1 after slow  setup WNS      5.3 TNS        0.0  hold WNS     25.6 TNS        0.0 (ps)
    round 1 after fast  setup WNS    214.3 TNS        0.0  hold WNS      5.1 TNS        0.0 (ps)

The cells and their places equal release-2's. Only the wires of the 50 nets
differ.

Sign-off
--------

``signoff run signoff/raiatea_npu.toml -j 8 --record`` on commit 647aad7
(this run's models in ``views/``), 02:10 to 02:48: SIGNOFF PASS, 29 groups
passed, ``lock`` 2 of 2; ``frozen``, ``antenna``, ``levels``, ``faults``
and ``record`` not applicable. ``runs/signoff.csv`` holds its figures. Only
the ``aspect`` row stays in ``signoff/pending``.

=============================  ======================  ======================
Figure (sign-off)              release-2               closure-4
=============================  ======================  ======================
setup, SS, func and mbist      +27.9 ps                +27.5 ps
setup, SS, scan_shift          +0.93 ns                +0.93 ns
hold, FF / TT / SS, func       +5.1 / +13.4 / +25.6    +5.1 / +13.4 / +25.6
hold, FF, scan_shift           +4.36 ps                +5.11 ps
port-register skew, SS / FF    30.3 / 30.7 ps          30.2 / 30.6 ps
register skew, SS              62.4 ps                 62.4 ps
clock slew, TT                 44.8 ps                 44.7 ps
slew                           0 over, worst 0.274 ns  0 over, worst 0.274 ns
placed cells, cell area        71,551, 9,611 um2       71,551, 9,611 um2
wire                           437,143 um              437,130 um
power, virus, TT               47.49 mW                47.48 mW
IR drop, VDD / VSS             1.88% / 1.72%           1.88% / 1.72%
DRC, routing, LVS              clean                   clean
=============================  ======================  ======================

At 1.25 times virus power VDD drops 2.35% and VSS 2.16% (``make
ir-maps``), as before. The project's own scripts passed on this run's
``6_final.odb``: the four-state reset check (15 control outputs known for
200 core cycles), scan shift through all eight chains (1,416 cycles), the
SLVT share (15.67% of 71,551 cells) and the floorplan check.

Hand-off views
--------------

The views of this run were built with the new generators (late and early
Liberty models with the block's OCV, the abstract with the keep-out opening
and the open bump landings, and the stand-alone SDCs), and the abstract and
models were copied to ``views/``. On commit 17758c6, ``make handoff-views
handoff-check handoff-sdc-check`` passed: model minus block -0.0 to +0.0 ps
for input setup, input hold, output setup and output hold at every budgeted
port at SS, TT and FF, the abstract check, and the SDC check in every mode
and corner (hand-off minus sign-off within 0.002 ps, 208 ports in func and
mbist, 203 in scan_shift). ``signoff run --only rebuilt`` found the seven
committed views equal to the built ones. The details are in
``handoff-closure-4.rst``.

Shift timing of the BIST registers
----------------------------------

Sign-off's timer leaves the 28 BIST registers of chain 3 without a clock in
``scan_shift``: it takes the BIST clock gate as shut, since its enable is 0,
and does not read its test enable, which is 1 (row
``scan_shift_bist_clock`` in ``signoff/pending``). ``make
scan-shift-timing``, added after this run, was run on this run's
``6_final.v`` and ``6_final.spef``. At each corner it found the same 28
register clock pins without a clock as sign-off reads the mode, and the
gate ``u_mbist_gate.u_cell`` (``ICGx1_ASAP7_75t_R``, ``ENA`` 0, ``SE`` 1,
``GCLK`` taken as 0) as the only gate so held. With its ``ENA`` held at 1,
no register was left without a clock, and the worst slacks of the paths
into and out of the 28 registers were (ps)::

    corner  registers  setup in  setup out  hold in  hold out
    SS             28   5686.75    5630.81    44.57     44.57
    TT             28   5764.85    5738.27    26.46     26.46
    FF             28   5808.81    5790.54    17.19     17.19

The whole design's worst slacks in the mode did not change with the gate
open (setup +931.76 / +991.51 / +1022.80 ps, hold +25.60 / +13.35 /
+5.11 ps at SS / TT / FF). ``make scan-shift-timing-test`` saw the check
fail with the gate left shut (28 clock pins still without a clock) and with
60 ps more hold uncertainty (hold -15.43 ps into
``u_mbist.drain_q$_SDFFE_PN0P_`` at SS, and worse at TT and FF).

Not done in this run: a clean-checkout ``make signoff`` of this flow, which
is release 1.0.1's run.
