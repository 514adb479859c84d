route-4: frozen outline, clock tree rework, repair at global routing
====================================================================

The frozen outline of run freeze-place (die 244.674 x 167.40 um), the grid
with two M9 straps under every landing, and the stitch script that gives the
reset synchronizers their domains, taken to GDS with the changes below.

Clock tree
----------

Route-3's port-register skew (80 ps at SS, at most 55.6) came from the west
third of the die. On the frozen outline, before any change, a fresh timing
session on the tree (placement parasitics, SS, clock wires on M5) read the
register arrivals at 361 to 482 ps, mean 414, with the port registers of
``u_frow`` on the west edge up to 68 ps after the mean. Following one of them
up the tree::

    clkbuf_leaf_22_core_clk_regs   BUFx24   @  4.2, 103.1  in 415.8 out 478.9  fanout 7
    clkbuf_4_1__f_core_clk_regs    BUFx24   @109.6,  76.1  in 307.8 out 336.9  fanout 13
    clkbuf_3_0_0_core_clk_regs     BUFx24   @109.6,  76.4  in 276.8 out 306.7  fanout 2

The level-4 buffer stands at x = 109.6 um, the keep-out's east edge, and
drives 13 leaf buffers between x = 3 and 48 um: 79 ps of wire delay. Every
branch buffer of the west half stood on that edge. The tree builder's branch
points there fall inside the keep-out, a placement blockage, and are
legalized to its edge. The options ``-obstruction_aware`` and
``-balance_levels`` left the tree exactly as it was, and SLVT tree buffers
(``-buf_list``) cut the insertion delay by 32 ps but not the spread (port
registers -15..+71 ps).

Fix (``flow/post_cts.tcl``): every tree buffer below the root moves to the
centroid of its loads, deepest level first, before the SRAM pins are hung on
and timing is repaired. The same session on the same tree, moved::

    before: core regs 8118  min 361  mean 414  max 482  skew 121; port registers -20..+68 ps
    after:  core regs 8118  min 362  mean 415  max 452  skew  91; port registers  -1..+33 ps

The five clock pins over the 60 ps slew limit in route-3 were on the leaf net
that one SRAM clock pin had been hung on: it stretched that net from
(110, 36) to the macro at (89, 0). Each SRAM clock pin now gets a leaf buffer
of its own beside the pin, driven from the tree net above the nearest
register's leaf buffer.

Constraints
-----------

A repair session on route-3's routed database, with its own extraction, read
the same ``core_clk`` figures as sign-off (-45.4 ps setup at SS, -29.0 ps hold
at FF) but 748 more failing endpoints in the path-delay group, up to -80 ps::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_lane[1].u_lane.out_word[23]$_SDFF_PP0_
     ...
      27.72  441.38 ^ input213/Y (BUFx2_ASAP7_75t_SL)
      19.89  461.27 v _076532_/Y (NAND2x1_ASAP7_75t_SL)
      11.03  472.30 ^ _076537_/Y (OAI21x1_ASAP7_75t_SL)
     ...
         -79.69   slack (VIOLATED)

That is the test-mode reset bypass (``rst_n_out = test_mode ? rst_n_in :
sync_q1``) from the reset pin into every synchronous reset and clock-gate
enable. The flow's SDC leaves ``test_mode`` free; the sign-off modes hold it
at 0 (func, mbist) or hold the reset pins at 1 (scan_shift), so no mode times
this path. The flow's SDC now leaves it out, and the flow's repair at global
routing is on again: route-3's repair there had found 1,499 failing setup
endpoints and stalled at -30 ps, this run's found one.

Scan ports
----------

The scan inputs are unread in the RTL, so the flow gave them no port buffer
and the stitch script joined each ``scan_in`` straight to its first flop. The
first tree-stage hold repair on the frozen outline then held at -69.2 ps on
``u_cdc.u_snapshot.u_ack_sync.q$_SDFF_PN0_/SI``, fed by ``scan_in[1]``: the
repair does not buffer a net driven by a port. The stitch script now puts a
buffer beside every ``scan_in`` pin.

ECO stage
---------

``flow/eco.tcl`` runs between routing and the last stage. Its first trial, on
route-3's routed database, extracted the parasitics in the same session and
then routed 1,405 changed nets (1,400 hold buffers): the router's first pass
reported 835,067 violations a third of the way in. ``extract_parasitics``
rewrites the wires that it measures, and the rewrite is not
geometry-preserving (an open OpenROAD issue, "extract_parasitics corrupts the
routing it measures"). With the extraction moved to an openroad session of
its own, on the saved database, the same trial reported 981 violations at the
same point of the first pass; it was stopped there to free memory for this
run (28 GB on 6 threads), so its end is not known. The stage repairs only
when the extracted timing fails.

Clock tree and routing
----------------------

From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, ps)::

    corner clock     clock pins  count      min     mean      max     skew
    slow   core_clk  registers    8118    327.5    373.7    407.9     80.4
    slow   core_clk  SRAMs          12    369.2    385.2    393.2     24.0
    slow   ring_clk  registers     104     83.1     84.0     84.6      1.4
    fast   core_clk  registers    8118    204.6    239.2    270.6     66.0
    fast   core_clk  SRAMs          12    237.9    250.4    259.4     21.5

Route-3 had 103.4 ps of register skew and SRAM arrivals of 376 to 457 ps at
the slow corner. The tree stage moved 66 tree buffers, repaired setup on 7
endpoints and inserted 5,045 hold buffers (route-3: 6,194). ``make
check-floorplan`` on ``4_cts.odb`` read 54.3% utilization over the core less
the keep-out (50.1% over the core).

The flow's repair at global routing, on again, found one failing setup
endpoint and mended it at once. Its hold repair then took 170 passes and
70 minutes to go from -28.0 to -1.4 ps (940 endpoints at the start), every
pass routing its changes again, and the run was stopped there. The stage ran
again with ``SKIP_INCREMENTAL_REPAIR = 1``, leaving hold to the ECO stage.

Global routing (537 s) had no overflow::

    Total          4400185        753372           17.12%             0 /  0 /  0

Detailed routing (14 threads, 72 minutes, 28.9 GB) went from 24,490
violations after the first pass to 0, with 438,379 um of wire and 771,536
vias.

ECO
---

``flow/eco.tcl`` on the routed database (``5_4_eco.rpt``, ps)::

    ECO on 5_3_fillcell.odb: 365 cells new, 0 resized, 0 moved, 0 removed; 352 nets routed again
    before slow  setup WNS    -71.8 TNS     -113.3  hold WNS     12.3 TNS        0.0 (ps)
    before fast  setup WNS    200.3 TNS        0.0  hold WNS    -24.4 TNS    -1602.7 (ps)
    after  slow  setup WNS     -1.2 TNS       -1.2  hold WNS      0.5 TNS        0.0 (ps)
    after  fast  setup WNS    200.6 TNS        0.0  hold WNS    -41.6 TNS      -41.6 (ps)

The -71.8 ps were the lane clock gates' enables, which ``repair_timing``
does not count as endpoints: its setup pass found one failing endpoint
(``u_frow.index[7]``) while the gates missed. The first ECO run was stopped
in routing; the stage now bypasses the reset-tree buffers on a failing
enable path (``[INFO FLW-0911] g_lane[1].u_lane_gate.u_cell/ENA: 5 buffers
after place8244 bypassed into _140438_/E``), which put all three lane
enables in the clear since they share that AND5. The stage then inserted 16
slew buffers and 348 hold buffers (margin 5 ps). Incremental routing took
38 minutes on 14 threads (31.5 GB), its passes going 1,274, 145, 137, 1, 1,
0 violations.

After the ECO one endpoint misses at each corner. Hold at FF, -41.6 ps, is
a scan path from a gated lane register (clock at 214 ps) to
``u_frow.r1_edge_zero`` (clock at 303 ps), which had -24 ps or better
before. Not checked yet: whether the ECO's routing moved the clock arrivals
of either register by rerouting nets that the ECO had not changed (the
router may reroute any net near a violation). Setup at SS, -1.2 ps, is the input path
``pix_first`` to ``u_frow.index[7]``.

Sign-off
--------

``signoff run signoff/raiatea_npu.toml -j 10 --record`` on ``6_final.gds``
(29 minutes) ended ``SIGNOFF FAIL``. ``crossings`` and ``ir`` failed only on
their stale pending rows, which are gone. What really missed::

    fail hold/func/FF: -0.041609 ns (at least 0), g_lane[2].u_lane.out_word[49]$_SDFF_PP0_/QN to u_frow.r1_edge_zero$_SDFF_PN0_/SI; 1 of 17039 endpoints miss
    fail hold/func/TT: -0.028202 ns (at least 0), (the same path); 1 of 17039 endpoints miss
    fail port_skew/func/SS/core_clk: 0.057581 ns (at most 0.05555), u_frow.in_data[15]$_SDFF_PN0_/CLK at 0.4062, mean 0.3486; 3 of 292 port registers over
    fail slew/func/SS: 7 pins over; worst wire13926/A 0.3809 ns (at most 0.32), _076492_/A 0.3445 ns (at most 0.32)

The same in mbist, and the hold miss in scan_shift (two endpoints at FF).
Passed: setup in every mode and corner (+14.3 ps at SS), clock slew (49 ps
at TT, at most 60), port skew at TT and FF, port buffers, crossings, IR drop
(VDD 1.88%, VSS 1.74%, at most 2.4), power (47.64 mW, SRAMs 23.54 mW), DRC (0
markers beyond the 55,844 in rules that stock blocks break, on 85 of 425
windows), LVS, routing (0 router violations), bench, gate-level bench,
coverage (99.93% lines, 99.48% branches), mutants, equivalence, placement,
macros, grid, SDC, constraints and exceptions.

======================  ===========================================
Figure (route-4)        Value (route-3)
======================  ===========================================
Die                     244.674 x 167.40 um (241.38 x 167.40)
Standard cells          74,585 cells, 9,828 um2 (75,369, 9,886)
Utilization             54.3% project, 50.2% sign-off (55.3, 51.0)
Setup WNS, SS           +14.3 ps (-45.4)
Hold WNS, FF            -41.6 ps, one endpoint (-29.0, 227)
Register skew, SS       97.8 ps (sign-off ``clock_skew_ns``)
Port-register skew, SS  57.6 ps, 3 registers over (80.3, 41)
Clock slew, TT          49.0 ps (119.2)
Power (power virus)     47.64 mW, SRAMs 23.54 mW (47.67, 23.54)
IR drop                 VDD 1.88%, VSS 1.74% (3.09, 1.38)
DRC, router             0, 0 (0, 0)
SLVT share              15.0% (15.0)
======================  ===========================================

Own scripts on ``6_final.odb``: ``make scan-shift`` passes through all eight
chains (1,416 cycles), ``make reset-xcheck`` passes, ``make check-vt`` gives
15.02% SLVT of 74,585 cells, and ``make check-floorplan`` passes every check
(utilization 54.3% over the core less the keep-out).

What is left, and the likely next steps:

* The hold miss appeared after the ECO's routing; a second ECO round on
  ``5_route.odb`` would mend it, and the stage could read the extraction once
  more after routing and repeat while anything misses.
* The 7 slew pins are just over the limit; the ECO's ``repair_design`` ran
  without a margin against its own extraction.
* Port-register skew is 2 ps over at SS only: the west edge's ``u_frow``
  input registers stand farthest from the tree's root.
