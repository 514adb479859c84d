release-8: release 1.4 laid out again
=====================================

Run release-7 left release 1.4 two misses short of sign-off: five pins over
the slew limit at keep-out corner buffers, and 68.5 ps of clock slew at TT at
two register clock pins. Run release-8 lays out the same RTL again with two
changes to the flow, one at the clock tree and one in the ECO round, and
signs it off. It was built in a clone beside the project's, with ``build/`` a
link to a new, empty folder under ``/var/cache`` and the specification's limit
files copied with ``rsync`` first (``signoff lock``: LOCK PASS, 0 of 32 locked
files missing or changed).

Clock slew
----------

The two clock pins of run release-7 (``g_lane[0].u_lane.round_relu`` and
``op_tag``) sat on ``clknet_leaf_34`` of lane 0's clock. Its leaf buffer stood
on the keep-out's north edge and drove seven registers west of the keep-out
and two east of it, so the wire to the east ones went round the north-east
corner. The tree builder clusters sinks by distance and does not see the
keep-out. After the tree is built, ``flow/post_cts.tcl`` now gives the sinks
on the far side of such a leaf net a sibling leaf buffer, as it does for the
SRAM clock pins. On run release-7's placement three nets were split, and the
worst register clock slew at SS with placement parasitics fell from 72.2 ps to
44.6 ps::

    [INFO FLW-0921] clknet_leaf_34_g_lane\[0\].lane_clk: 2 sinks on the keep-out's E side, away from clkbuf_leaf_34_g_lane\[0\].lane_clk, go to the sibling leaf buffer clkbuf_keepout_77662.
    [INFO FLW-0922] 3 leaf clock nets taken apart at the keep-out.

Slew at the keep-out
--------------------

The five slew pins of run release-7 were inputs of corner buffers fed from
drivers on the keep-out's west side, 73 to 83 um away as the crow flies. The
router took each of them round the north, in 223 to 260 um of wire
(``keepout_buf_1_44``: 236 um on M2 to M7, 47 fF). The strips between the
keep-out and the feature-row SRAMs are 13 um tall, and the congestion map
shows the ring round the keep-out as the most crowded part of the block, so
once a strip is full the router goes the long way. repair_design judges such
a net by its Steiner tree, 80 um, and saw no need for a buffer even with the
extracted slew in front of it.

First attempt: a buffer at the near corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 5aea8a8 added a second buffer at the near corner wherever a driver
faced the side opposite its loads, so that each new net ran along one side
only. The clone ran the flow to detailed routing (15:23 to 16:24 UTC) and the
first ECO round from 16:24. The round split 46 of 52 violating nets with 84
near buffers and made 350 cells, and its own extraction then read::

    ECO round 1 before slow  setup WNS    -87.9 TNS     -326.7  hold WNS     11.5 TNS        0.0 (ps)
    ECO round 1 after slow  setup WNS   -387.0 TNS   -63422.0  hold WNS     24.6 TNS        0.0 (ps)

with slew up to 0.814 ns (``keepout_buf_1_47/A``). Nets from a near buffer
at the south-west corner to a far buffer at the south-east corner, 57 to
62 um apart, were routed round the north in 250 to 285 um. A buffer placed by
geometry does not hold the router to the short way, and putting more nets on
the corners made it worse. The stage was stopped in its second round at
about 17:05.

Second attempt: buffers along the routed path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit d87fd78 reads each slew violator's routed wire as a graph instead. Where
the routed path from the driver to the farthest load is longer than 120 um,
BUFx4f buffers go at even steps of at most 100 um along it, and each load goes
to the last buffer that its own path passes. Routed again, each piece takes
the corridor that the router chose before. The other violators keep the
keep-out split of run release-7, now with loads beside a corner counted on
both sides, and the nets that either split makes are held from the round's
repairs, whose parasitics for them are stale. The clone moved to d87fd78 and
``make eco3`` ran the ECO stage again from the routed database at 17:16.

The three rounds read, from their own extraction::

    ECO round 1 before slow  setup WNS    -87.9 TNS     -326.7  hold WNS     11.5 TNS        0.0 (ps)
    ECO round 1 before fast  setup WNS    222.8 TNS        0.0  hold WNS    -49.6 TNS     -165.8 (ps)
    [INFO FLW-0925] 49 of 52 nets with slew violations buffered along their routes.
    ECO cells: 274 new, 1 resized, 0 moved, 0 removed; 250 nets to route again
    ECO round 1 after slow  setup WNS    -64.6 TNS    -3260.0  hold WNS     25.3 TNS        0.0 (ps)
    ECO round 2 after slow  setup WNS    -49.4 TNS    -2098.6  hold WNS     25.1 TNS        0.0 (ps)
    ECO round 3 after slow  setup WNS      6.2 TNS        0.0  hold WNS     25.5 TNS        0.0 (ps)
    ECO round 3 after fast  setup WNS    225.8 TNS        0.0  hold WNS      5.2 TNS        0.0 (ps)
    ECO CLEAN

The 49 nets buffered along their routes in round 1 had 125 to 244 um of
routed path (median 170 um). Round 1 left 11 slew pins, three of them corner
buffers of the keep-out split (worst 0.558 ns), and round 2 buffered three
more nets along their routes, after which no pin was over the limit. Setup
was repaired only in round 3. In rounds 1 and 2 the nets that the splits had
made had no extraction, so ``repair_timing`` saw 4 violating endpoints where
the next extraction showed about a hundred (lane 1's accumulator, through a
corner buffer of round 1's second split). The -87.9 ps before round 1 was the
lane clock gates' enable, as in run release-7, and the gate bypass took it.
Round 3 ended at 18:29, and the final stage and the spare stage (the same
plan: 106 clusters, 1,378 cells) at 18:50.

Views and checks
----------------

``make views``, ``make handoff-views`` and ``make handoff-update`` ran from
18:50 to 18:58. The abstract equalled the committed one byte for byte, and the
18 timing models were committed (commit c04cac6). On the same build:

- ``make handoff-check``: HANDOFF CHECK PASS, every model within 0.05 ps of
  the block in every mode and corner (19:00 to 19:17).
- ``make handoff-sdc-check``: HANDOFF SDC CHECK PASS, hand-off minus sign-off
  within 0.002 ps (19:17 to 19:43).
- ``make virus-activity``: VIRUS_ACTIVITY PASS, 23,323 ns of the power virus
  on the final netlist (18:53 to 19:08).
- ``make ir-maps`` from the record run's IR results, and ``make pin-table``,
  whose tables came out unchanged.

Sign-off
--------

``signoff run signoff/raiatea_npu_eco3.toml --record -j 8`` ran from 19:00
to 19:30 at commit c04cac6. It passed 28 groups and failed ``electrical`` and
``clocks`` only because nothing failed under their pending rows any more::

    fail pending/slew/*: nothing fails under the pending row raiatea_npu_eco3:electrical:slew/*: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row raiatea_npu_eco3:clocks:slew/*/TT: remove the row
    clocks slew/func/TT 54.134 ps (at most 60), g_lane[1].u_lane.out_word[27]$_SDFF_PP0_/CLK; 0 of 8461 pins over

The two rows were removed (commit 30850fd) and the record committed
(commit 4be8a62). At that commit ``make signoff`` and ``signoff run
--release -j 6 --out build/signoff_release`` then ran side by side on the same
build::

    make signoff (19:48 to 20:19):
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS raiatea_npu_eco3: 31 passed; not applicable: antenna, levels, faults

    signoff run --release (19:48 to 20:27), report release = true:
    SIGNOFF PASS raiatea_npu_eco3: 31 passed; not applicable: antenna, levels, faults

The project's own scripts passed in ``make signoff``: RESET_XCHECK PASS,
SCAN_SHIFT PASS (8 chains, 1,450 cycles), SLVT 13.50%, FLOORPLAN CHECK PASS
(utilization 54.99% over the core less the keep-out, against the bound of
55%) and SCAN SHIFT TIMING PASS (27 BIST registers, worst hold +15.77 ps at
FF, the whole design with the gates open +0.49 ps at FF).

================================  ===========  ==========
Figure                            release-7    release-8
================================  ===========  ==========
setup, SS                         +5.1 ps      +7.0 ps
hold, FF                          +3.33 ps     +0.50 ps
slew pins over                    5            0
clock slew, TT                    68.5 ps      54.1 ps
port-register skew                30.8 ps      48.2 ps
cells placed                      74,945       74,942
cell area                         10,067 um2   10,069 um2
utilization (spec's)              54.98%       54.99%
power                             48.25 mW     48.28 mW
IR drop, virus power              1.85%        1.85%
wire                              476,886 um   476,116 um
================================  ===========  ==========

Not checked or thin: hold at FF is +0.50 ps in ``scan_shift`` and +1.5 ps in
``func``, and the port-register skew is 48.2 ps of the 55.6 ps allowed, both
much closer to their limits than in release 1.3. The worst port register is
``u_core_reset.sync_q1``, clocked 48 ps after the mean at SS. The route-based
split leaves a buffer wherever the previous routing went, over an SRAM or in
a crowded strip, and the legalizer moves it. Its graph of a routed wire joins
points by position, and a net whose wire it cannot trace from driver to load
is left to the other repairs with a warning (none in this run).
