Runs eco2-1 to eco2-3: ECO 2 in metal on release 1.2's database
===============================================================

ECO 2 makes ``CNT_CLR`` act once, clears ``WDROP`` at the ring node with
the clear write, and shows the metal revision in ``CONFIG[7:4]`` (see the
specification, "Register ring", and the interface, "Registers"). The stage
(``make eco2``, ``flow/eco2.tcl``) edits release 1.2's final database with
spare cells only. Runs eco2-1 and eco2-2 held the other nets as special
wires and left corner-spacing conflicts between the rerouted nets and their
held neighbours, which sign-off's routing check found. Run eco2-3 holds them
as regular nets with FIXED wires, and its routing and deck checks pass; its
whole sign-off is run release-6 (``release-6.rst``).

Mapping
-------

``make eco2-plan`` printed, and the stage's report
(``6_eco2.rpt``) repeats, the mapping below. The plan was committed with the
goals (commit 7341058) before the first full run. Distances are from the
cluster's centre to the cell that the part joins.

==============================  =======  ========  ======================================
Part                            Cluster  Distance  Spare cells
==============================  =======  ========  ======================================
``ctrl_q[3]`` hold term tied    010      3.24 um   ``spare_010_tie`` net only
clear and core reset            010      3.11 um   ``nand2_0``
``ECC_DED`` event kept          010      5.05 um   ``inv_0``, ``oai21_0``
``FRAME_ERR`` event kept        010      5.16 um   ``nor2_0``, ``nor2_1``, ``inv_1``
``FRAMES[0]`` event kept        009      13.53 um  ``nor2_1``, ``nor2_0``, ``inv_1``
``ECC_CNT[0]`` event kept       009      9.00 um   ``inv_0``, ``oai21_0``
``CONFIG[4]`` at address 1      001      18.59 um  ``nor2_0``, ``nand2_0``, ``inv_0``, ``oai21_0``
``WDROP`` clear                 001      20.00 um  ``nand2_1``, ``nor2_1``, ``inv_1``
``CTRL`` bit 3 reads 0          010      5.15 um   ``aoi21_0`` (output 1)
==============================  =======  ========  ======================================

That is 19 spare cells, no spare flop, and 41 nets whose pins change, none a
clock net. The tool's lines of run eco2-2::

    ECO2 PLAN: 9 entries, 19 spare cells, 41 nets to route, 0 clock nets among them
    ECO2 EQUIV: edited database against ECO 2's netlist: pass; against ECO 1's netlist: fail (must fail)
    ECO2 ROUTE: 71845 nets held as special wires (1363932 shapes) in 6.5 s; 41 nets to route
    ECO2 WIRES: 41 nets copied, 678.1 um of wire

The mapping, the edit and the equivalence lines are the same in run eco2-3.

Against ECO 1's netlist the equivalence check fails on exactly the nine
registers that the change alters: ``u_cdc.ctrl_q[3]``, ``ecc_count_q[0]``,
``frame_count_q[0]``, ``ecc_ded_q``, ``frame_err_q``, ``copy_q[25]``, and
``u_ring.wdrop_q``, ``ring_out_data[3]`` and ``ring_out_data[4]``.

Run eco2-1
----------

Commit 58bf971 took the spare gates' event inputs straight from the event
registers' QN. Sign-off's physical checks (``--only``, without the bench)
failed in two places::

    fail slew/func/SS: 8 pins over; worst spare_009_nor2_1/A 0.4871 ns (at most 0.32), spare_009_oai21_0/A1 0.4526 ns
    fail rules/Corner_Spacing/M2: 4 ...  fail rules/Corner_Spacing/M3: 6 ...

The QN of ``u_seq.ev_frame_done`` and of ``u_wfetch.ecc_corr`` (SDFHx1, far
from the register block) could not drive the extra wire to cluster 009. The
fix (ffe97f3) takes the buffered copy of each event nearest the register that
it feeds. The corner-spacing conflicts are the router's: it checks no corner
of a fixed shape, so the held special wires hide them.

Run eco2-2
----------

Commit ffe97f3 with the routing of a386362 (the in-session check, which
later proved to see the held view). Sign-off's physical checks gave 19
passed, with routing and DRC failed (the goals item fails only for want of
the bench's figure under ``--only``):

=======================================  ===========================  ==============================
Figure                                   Run spares                   Run eco2-2
=======================================  ===========================  ==============================
setup, func SS                           +25.57 ps                    +27.44 ps
hold, func FF / TT / SS                  +5.37 / +13.34 / +25.59 ps   +5.37 / +13.34 / +25.59 ps
port skew, core_clk                      30.6 ps                      30.7 ps
wire                                     438,011 um                   438,307 um
cells added, removed, resized, moved     1,365 added                  0 (frozen 11 of 11)
nets rerouted (eco2-2's goal: 41)        343                          41
clock nets rerouted                      15                           0
routing check conflicts                  0                            10 corner spacing (4 M2, 6 M3)
deck markers beyond stock                0                            1 (M3.S.6 at 19.86, 10.94 um)
IR drop, VDD / VSS                       1.88 / 1.72%                 not run (no bench)
=======================================  ===========================  ==============================

Every conflict pairs a rerouted net with a held neighbour 20 nm
corner-to-corner, for example ``_000441_`` and ``_000442_`` on M2 at
(20.57, 3.65) um beside the ring's data flops. Checking each round in a fresh
session with every net regular finds them (nine in the first round). Two ways
to mend them in the scratch session were tried on the development build and
dropped: an obstruction at each conflict made the next round unroutable (7
violations left after 62 iterations), and routing the neighbours in conflict
again took up new conflicts of their own with other held wires (9, 4, 6, then
14 in four rounds). Run eco2-3 replaced the method.

Run eco2-3
----------

Commit 20f2a99. The router never rips up a regular net whose wire is FIXED,
and never writes it back, so the scratch session now reads the edited DEF
with every routed signal net's wire marked FIXED and routes the 41 changed
nets in the regular view, where it checks corner spacing against the held
wires too. A trial on the whole block (uncommitted, on the development
build) routed them with 0 markers and no held wire changed, but took 30 GB
and 24 minutes; it ran beside the release build, whose detailed routing the
kernel's out-of-memory killer then stopped. The stage therefore cuts the
scratch design to the changed nets' cells and a 10 um margin first. The
tool's lines (``make eco2``, 14 threads, 14.5 minutes in all)::

    ECO2 ROUTE: region (-2.602, -7.300) to (113.896, 57.520) um, margin 10.0 um
    ECO2 ROUTE: 71845 nets held with FIXED wires; cropped 151920 cells, 56561 wires, 272 nets and 75488 special boxes in 5.8 s; 36811 cells and 15284 held nets left; 41 nets to route
    ECO2 ROUTE: router's own markers 0
    ECO2 ROUTE DONE: 41 nets routed, held nets unchanged
    ECO2 WIRES: 41 nets copied, 667.6 um of wire
    ECO2 ROUTE CHECK: 0 conflicts of the changed nets, 108 other markers in the region, with every net regular
    ECO2 ROUTE CHECK PASS

Detailed routing took 5 minutes 45 seconds at a peak of 11.8 GB. The check
after the copy reads the merged database in a fresh session; on run eco2-2's
database the same check reports nine conflicts of the changed nets and
fails. The 108 other markers name no changed net: they lie among release
1.2's own wires (the wording of that line was made plainer after this run).
On the development build, sign-off's ``routing`` (6 of 6) and ``drc`` passed
on this database (``--only routing,drc``), and ``frozen`` (11 of 11),
``lvs``, ``crossings``, ``structure``, ``grid``, ``size`` and ``placement``
passed in a run that was stopped for memory before its end. The whole
sign-off is run release-6's, on the same database byte for byte; against run
spares (release 1.2):

=======================================  ===========================  ==============================
Figure                                   Run spares                   Run eco2-3 (release-6)
=======================================  ===========================  ==============================
setup, func and mbist SS                 +25.573 ps                   +25.572 ps
setup, func TT / FF                      +143.1 / +203.8 ps           +142.2 / +203.7 ps
setup, scan_shift SS                     +931.76 ps                   +931.77 ps
hold, every mode, FF / TT / SS           +5.37 / +13.34 / +25.59 ps   +5.37 / +13.34 / +25.59 ps
port skew, core_clk, SS / TT / FF        30.2 / 30.6 / 30.6 ps        30.2 / 30.6 / 30.6 ps
worst slew SS / TT / FF                  0.274 / 0.246 / 0.255 ns     0.274 / 0.246 / 0.255 ns
wire                                     438,011 um                   438,296 um
power, virus at TT                       47.486 mW                    47.486 mW
IR drop, VDD / VSS                       1.88 / 1.72%                 1.88 / 1.72%
cells added, removed, resized, moved     1,365 added                  0 (frozen 11 of 11)
nets rerouted                            343                          41 (goal: at most 41)
clock nets rerouted                      15                           0 (``clock_tree``: 0 changes)
routing check conflicts                  0                            0
deck markers beyond stock                0                            0
=======================================  ===========================  ==============================

No clock net is among the 41, and the route step fails if any held wire
changed, so no clock net's wires moved; sign-off's ``clock_tree`` item
found 0 changes.

After the change (run eco2-2) the reach check (``make eco2-scripts``) finds the 19 cells
used and only them, and lists what lost its cover: 560 logic cells beyond
25 um of a complete cluster (farthest ``input291``, 41.74 um), and no
complete cluster left inside ``u_ring``'s region, since cluster 009, its only
one, took two of the core's parts.

Tests
-----

``make eco2-bench-old`` builds release 1.2's RTL with ECO 2's testbench
(Verilator, sign-off's bench options) and runs each of the 11 new tests on
its own: ``ECO2_BENCH_OLD PASS``, every one fails there, and with ECO 2's
patches the same target fails because all 11 pass. Sign-off's mutants left
no survivor on ECO 2's lines. Of 21 mutants made by hand in a scratch copy of
ECO 2's two files, 15 were caught, 2 are equivalent (the priority of the
``WDROP`` set and clear, which never meet), and 4 survive: in each, the event
of the clear's own cycle is lost instead of kept (``ECC_DED``,
``FRAME_ERR``, ``ECC_CNT``, ``FRAMES``). From the ports a lost event in cycle
C looks the same as a correct clear in cycle C + 1, since neither the
specification nor the ports fix the delay from a port event to the register
block. The tests bound the clear by the two ``ring_clk`` cycles that the
specification gives, and the four survivors stay listed until a test can
tell the cycles apart. The reset check passes on ECO 2's RTL.

Run eco2-3's database was built again by run release-6 (release 1.3), byte
for byte, and signed off there with the bench, power, IR and its views
(``release-6.rst``), as were the own scripts.
