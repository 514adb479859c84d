Raiatea-NPU releases
====================

Raiatea-NPU is delivered as a hard block, ``raiatea_npu`` in ASAP7, with the
views that the die top reads. A release is a commit from which a clean
checkout with an empty build folder gives SIGNOFF PASS in ``make signoff``
and in ``signoff run --release`` on the same build. Each release names
the run that made it, and its figures are that run's.

=======  =======  =========  ===================================================
Release  Commit   Run        State
=======  =======  =========  ===================================================
1.4      4be8a62  release-8  signed off, with ``aspect`` and
                             ``scan_shift_bist_clock`` in ``signoff/pending``
1.3      b2b9f4b  release-6  signed off, with ``aspect`` and
                             ``scan_shift_bist_clock`` in ``signoff/pending``
1.2      c4bea2a  release-5  signed off, with ``aspect`` and
                             ``scan_shift_bist_clock`` in ``signoff/pending``
1.1      e5b5564  release-4  signed off, with ``aspect`` and
                             ``scan_shift_bist_clock`` in ``signoff/pending``
1.0.1    cfbac53  release-3  signed off, with ``aspect`` and
                             ``scan_shift_bist_clock`` in ``signoff/pending``
1.0      563c781  release-2  signed off, with ``aspect`` in ``signoff/pending``
=======  =======  =========  ===================================================



Release 1.4
-----------

Release 1.4 is a new layout, by run release-8 on a clean clone with an
empty build folder (``runs/release-8.rst``), of ECO 2's RTL with ECO 3's
change (``runs/eco3.rst``). It replaces the chain of ECOs on release 1.0.1's
database. At commit 4be8a62 ``make signoff`` and ``signoff run --release`` on
the same build gave SIGNOFF PASS (31 groups), and the project's own scripts
passed. The slew and clock-slew misses of the earlier layout (run release-7)
are mended in the flow: leaf clock nets whose sinks face opposite sides of
the keep-out are split after the tree, and the ECO round buffers long slew
violators along their routed paths.

ECO 3 mends two defects of release 1.3. Setting ``mbist_mode`` while the
sequencer read the layer descriptors after a load (about 20 to 25 cycles
after ``LOADED`` was set) took the SRAMs from it, so ``STATUS`` read 0x05
and frames gave wrong results or hung. The SRAMs now go to the BIST only
while a run is in progress, and the interface gives one rule for changing
``mbist_mode``. With ``G`` even, a pixel word for the bank that a word group
reads waited at the head of the single pixel queue and cost an issue cycle,
so a 3x3 layer with 64-pixel rows and 120 nonzeros ran at 93.5 to 94.7%.
There are now two pixel queues, one for each bank, and that layer runs at
95.5%.

The outline, pins and abstract are release 1.3's. Setup is +7.0 ps at SS
and hold +0.50 ps at FF, below release 1.3's +25.6 and +5.37 ps, and the
port-register skew is 48.2 ps of the 55.6 ps allowed. Power is 48.28 mW and
the worst static drop 1.85% at virus power. The timing models are new and
committed in ``views/``, and ``make handoff-check`` and ``make
handoff-sdc-check`` passed on them. ``CONFIG`` still reads 0x13, as in
release 1.3, so software cannot tell the two releases apart.

Release 1.3
-----------

Release 1.3 is commit b2b9f4b, ECO 2, made in metal alone on release 1.2's
spare cells and built by run release-6 from a clean clone with an empty
build folder (``runs/release-6.rst``). ``make signoff`` ran at commit
20f2a99 and gave SIGNOFF PASS in the three earlier configurations; in ECO 2's
its one failure was ``record``, since ECO 2 had no recorded figures yet.
``signoff run --record`` then gave SIGNOFF PASS, commit b2b9f4b adds its row
and nothing else, and ``signoff run --release`` on the same build gave
SIGNOFF PASS in all four configurations (two of them started at 20f2a99, as
the record says).

The interface held ``ECC_CNT``, ``FRAMES``, ``ECC_DED``, ``FRAME_ERR`` and
``WDROP`` at 0 while ``CTRL.CNT_CLR`` was 1, and the host clears them by
writing ``CNT_CLR`` to 1 and then to 0, with at
least eight ``ring_clk`` cycles between the writes plus both crossings. A
weight-store double error or a ``pix_first`` inside a frame in that window
(well over a hundred core cycles) was never reported, and frames and
corrected errors in it were not counted. This was found by reading the
interface ("Registers", ``CTRL`` and ``STATUS``), not by a failing test.

In ECO 2 a ``CTRL`` write with bit 3 set clears the four counters and sticky
bits once, in the core cycle after the write arrives, and the bit reads 0.
An event in the clear's cycle is kept, and no event is lost in any other
cycle; the old two-write sequence still clears once. ``WDROP`` clears at the
ring node with the clear write that the crossing takes, and a dropped clear
write sets ``WDROP`` and clears nothing. ``CONFIG[7:4]`` reads 1, the metal
revision (0 in every earlier release), so ``CONFIG`` reads 0x13; ``ID``
stays 0x52. The interface ("Registers", "Reads and writes across the
clocks", "Request collisions") gives the outcome wherever two requests meet.

The change uses 19 spare cells of clusters 001, 009 and 010 and no spare
flop. No cell was added, removed, resized or moved, no fill was touched, and
only the 41 nets whose pins changed were routed, none of them a clock net,
as sign-off's ``frozen`` check (11 of 11, ``base_layers`` and ``clock_tree``
unchanged) and its goals (41 of at most 41 nets rerouted) showed. Setup (+25.6 ps
at SS), hold (+5.37 ps at FF), power and IR drop are release 1.2's; setup at
TT is 0.9 ps less. The ports, pins, abstract, clock tree
and scan chains are release 1.2's; the timing models moved by at most
0.22 ps. After ECO 2, 560 logic cells lie beyond 25 um of a complete spare
cluster and ``u_ring``'s region holds none, since the change took cells of
its only cluster.

Release 1.2
-----------

Release 1.2 is commit c4bea2a, made by run release-5 from a clean clone with
an empty build folder (``runs/release-5.rst``). ``make signoff`` gave SIGNOFF
PASS in all three configurations and the project's scripts passed on the
three databases, and ``signoff run --release`` gave SIGNOFF PASS on all
three. Its databases equal the development runs' byte for byte. The clone
built release 1.0.1's and ECO 1's stages at an earlier commit whose inputs to
them are the same, and was then moved to c4bea2a, as the record says.

Release 1.2 is release 1.1's block with 105 clusters of spare cells, so that
a later fix can be made in metal alone. Each cluster holds two inverters, two
NAND2 and two NOR2 gates, an AOI21, an OAI21, an XOR2, a buffer and two
flip-flops, every input held low by the cluster's own tie cell. The clusters
stand on a 20 um grid over the standard-cell area, denser over the control
logic, and every logic cell lies within 25 um of a whole cluster. The
Raiatea-NPU specification ("Floorplan", "Spare cells") gives the contents,
the placement, the size and how a metal-only change uses them. The function,
the RTL, the testbench and the timing of release 1.1 stay as they are.

The clusters are added to release 1.1's final database by a script
(``make spares``), which takes fill out where a cluster goes, leaves every
start cell in place and routes only the 105 tie nets. The release has its own
sign-off configuration (``signoff/raiatea_npu_spares.toml``), whose
``frozen`` table keeps the ports, pins, outline, clock tree, placement, logic,
netlist and the layers from V7 up, with only the spare cells excepted. The
views, the power-virus activity and the IR maps now come from this database.
Release 1.1's and 1.0.1's configurations still run on their own databases.

Run spares (``runs/spares.rst``) added 1,365 cells (162.3 um2, utilization
54.2% over the core less the keep-out) and rerouted 343 nets, 238 of them
neighbours that the router took up, against goals of 1,365 and 420 set from
the plan before the run. ``signoff run signoff/raiatea_npu_spares.toml
--record`` gave SIGNOFF PASS on it. Setup is +25.6 ps at SS and hold +5.37 ps
at FF, both within 1 ps of release 1.1's, since the spare cells add no path
and only the rerouted nets move the timing. ``make spares-reach`` found the
farthest logic cell 22.87 um from a whole cluster, and a cluster inside the
placed region of each of the five control units.

For the die top, nothing changes but the timing models, which moved by less
than a picosecond. The abstract is the same file as release 1.1's.


Release 1.1
-----------

Release 1.1 is commit e5b5564, made by run release-4 from a clean checkout
with an empty build folder (``runs/release-4.rst``): ``make signoff`` gave
SIGNOFF PASS in both configurations and the project's scripts passed on both
databases, and ``signoff run --release`` gave SIGNOFF PASS on both. Its
databases equal run eco1's byte for byte.

Release 1.1 is ECO 1. Its one change to the behaviour is that a BIST run
clears ``STATUS.LOADED``. In release 1.0.1 a run leaves the flag as it was, so
a host that trusts it after a run sets ``RUN`` and computes frames from the
March C- pattern, with no error shown.

From release 1.1, ``LOADED`` falls at the end of the first core cycle of a
run (the first with ``mbist_start`` seen high and ``mbist_mode`` high), before
the run's first SRAM access, and reads 0 until the next complete load, and every unit that reads the loaded flag sees it fall as it does on a
``wld_first``. A load in progress is ended, and its later words are dropped
until the next ``wld_first``. When a load's last word meets the start of a
run, the clear wins. Setting ``mbist_mode`` without a run leaves ``LOADED`` as
it is. A run started while ``BUSY`` is 1 is outside the host contract, and the
fetch arbiter then goes on serving the frame so that it drains and ``BUSY``
falls instead of hanging. The ring reads the flag through its usual copy of
``STATUS``, so no crossing is added. The Raiatea-NPU specification
("Memory BIST") and the Raiatea-NPU interface ("Memory BIST" and the
``STATUS`` register) give the whole behaviour, and rows E1 to E8 of the
design review list its hazards with their tests. The same section of the
specification now counts nine SRAMs (``6 + LANES``), not ten.

The change is made as an ECO on release 1.0.1's routed database. The frozen
``rtl/`` and ``tb/`` stay as they are, so ``make`` still rebuilds release
1.0.1's database, and the RTL and testbench changes are patches in ``eco/``
that ``make`` applies to a copy under ``build/eco/``. The ECO has its own
sign-off configuration (``signoff/raiatea_npu_eco1.toml``) with the same
limits. For the die top, only the behaviour of ``LOADED`` changes.

Run eco1 (``runs/eco1.rst``) made the ECO on release 1.0.1's final database:
10 cells added, no start cell moved, 21 nets whose pins changed routed again
(52 with the neighbours that the router took up). ``signoff run
signoff/raiatea_npu_eco1.toml --record`` gave SIGNOFF PASS on it, with
setup +25.5 ps at SS and hold +4.48 ps at FF, and ``signoff run
signoff/raiatea_npu.toml`` still gave SIGNOFF PASS on release 1.0.1's
database. The project's own scripts passed on the ECO's database. The
hand-off views in ``views/`` are the ECO's, with models of all three modes,
and ``make handoff-check`` passed on them. A first version that cleared the
flag within the run's first cycle missed setup at SS by 492 ps in mbist mode
(run eco1-trial), so the flag now falls at the end of that cycle.

Under the interface's BIST sequence of release 1.0.1, which holds the core in
reset while ``mbist_mode`` changes, the core reset clears ``LOADED`` already.
Release 1.1 also lets ``mbist_mode`` change with the core idle, and there the
clear by the run is what keeps ``LOADED`` true to the store.


Release 1.0.1
-------------

Release 1.0.1 is commit cfbac53, made by run release-3 from a clean checkout
with an empty build folder. ``make signoff`` gave SIGNOFF PASS (30 groups, the
lock compared in the run) and the project's own scripts passed,
``signoff run signoff/raiatea_npu.toml --release`` on the same build gave
SIGNOFF PASS, and ``make handoff-check`` and ``make handoff-sdc-check``
passed on its views. Its ECO round routed in one attempt. Its recorded
figures equal those of run closure-4, which ``runs/signoff.csv`` holds.

It changes the following from release 1.0.

- The ECO round routes in one attempt. Its first attempt used to stop on
  DRT-1231 at ``g_lane[2].u_lane.acc[96]$_SDFFE_PN0P_/SI`` in every clean
  build, because the route stage left that net's wire touching the pin on a
  gcell line, away from all of the pin's access points. The ECO now routes
  again every net whose wire meets one of its pins on a gcell line that cuts
  the pin (50 nets). The round took 50 minutes in one attempt instead of 83
  in two (run closure-4), and 18 minutes in one attempt in run release-3 on
  a faster machine. A retry on another pin stays possible, and is printed as
  a warning and counted in the round's report.
- ``make keepout-detours`` reports paths that go round the TSV keep-out
  twice. Release 1.0's database has none, so the remark of run closure-3
  that some did was wrong. The ECO's second keep-out split now moves such a
  buffer to its loads before it splits anything. In closure-4 no buffer
  qualified, nor in release-3.
- The Liberty models carry the block's sign-off OCV, and each corner has a
  late model (``raiatea_npu_<corner>.lib``, read with ``-max``) and an early
  one (``raiatea_npu_<corner>_early.lib``, read with ``-min``) with the
  earliest clock-to-output for hold. ``make handoff-check`` holds input
  setup, input hold, output setup and output hold at every budgeted port and
  corner to within +1 ps and -10% of the block's reference arrival. On
  release-3's views model minus block is -0.0 to +0.0 ps everywhere, and the
  same check fails on the 1.0 models (runs release-2 and release-3).
- The abstract has the keep-out as an opening on every layer, an
  ``OVERLAP`` outline of the die less the keep-out, and the 14 bump landings
  open on Pad over their own net's M9 straps, which are its only supply pin
  shapes and carry sign-off's IR feed points. ``make
  handoff-abstract-check`` checks it, and fails on the 1.0 abstract.
- The hand-off SDCs no longer read the sign-off command's helper (see the
  integration notes), and ``make handoff-sdc-check`` compares their port
  slacks with sign-off's constraints (within 0.002 ps on release-3).
- In ``scan_shift``, ``make scan-shift-timing`` times the 28 BIST registers
  that the sign-off command's timer leaves without a clock (see `Open
  items`_).
- The target table gives the sign-off command's figures, with their mode and
  corner.

Closed in run closure-4, and again in release-3: setup and hold in every mode
and corner, slew, port budgets and port-register skew, clock slew,
crossings, power, IR drop, DRC, LVS, routing, the bench on RTL and gates,
coverage, mutants and equivalence, and the committed views. The RTL is
frozen, and the outline is fixed at 244.674 x 167.40 um with the bump offset
(27.5, 33.7) um.


Release 1.0
-----------

Release 1.0 is commit 563c781, made by run release-2 from a clean checkout
with an empty build folder. ``make signoff`` gave SIGNOFF PASS (29 groups)
and the project's own scripts passed, and ``signoff run --release`` on the
same build gave SIGNOFF PASS. The lock was compared on another checkout of
the same commit, not in the release run. The build's databases equal those
of run closure-3 byte for byte, apart from the date in the SPEF and the GDS.

The first clean-checkout attempt, run release-1 on commit 3e55b97, gave
SIGNOFF FAIL. Five pins of one net that the ECO's repair had made across the
keep-out were over the slew limit, and the committed models were run
closure-1's, not the ones that the build made. Commit 9b11d79 splits the nets that the repair makes across
the keep-out as well (run closure-3), and release 1.0 was made from that
script.

Release 1.0 left open what release 1.0.1 changes above: the ECO round's
first attempt stopped on DRT-1231, the models had no OCV and one model a
corner, the abstract closed the keep-out and the bump landings, and the
hand-off SDCs read the sign-off command's helper.


Hand-off views
--------------

``make handoff`` writes the die top's views of the final database into
``build/handoff/``. The integration notes say how the die top reads them.

==================  ============================================  ==========================
View                Files                                         Target
==================  ============================================  ==========================
layout              ``raiatea_npu.gds``                           ``handoff-views``
netlist             ``raiatea_npu.v``, and                        ``handoff-views``
                    ``raiatea_npu_physical.v`` with fill, tap
                    and supply pins
abstract            ``raiatea_npu.lef``                           ``handoff-views``
timing models       ``raiatea_npu_ss.lib``, ``_tt.lib``,          ``handoff-views``
                    ``_ff.lib`` (late) and ``_ss_early.lib``,
                    ``_tt_early.lib``, ``_ff_early.lib``
                    (early), ``func`` mode, one corner a session
parasitics          ``raiatea_npu_slow.spef``,                    ``handoff-views``
                    ``raiatea_npu_fast.spef`` (one RC rule set)
constraints         ``raiatea_npu_func.sdc``,                     ``handoff-views``
                    ``_scan_shift.sdc``, ``_mbist.sdc``, with
                    the budget reference as figures per corner
activity, IR maps   ``power_virus.saif``, ``ir/``                 ``virus-activity``, then a
                                                                  sign-off run, then
                                                                  ``handoff-power``
==================  ============================================  ==========================

The abstract and the six models are committed in ``views/`` (``make
handoff-update``), and every whole sign-off run checks that they equal the
ones just built. ``make handoff-check`` times the models against the block
and runs ``make handoff-abstract-check``, which holds the abstract's keep-out
opening, obstructions, pins and bump landings to the floorplan. ``make
handoff-sdc-check`` times the block under the hand-off SDCs against
sign-off's own constraints. The SDCs and their check read run-time copies of
the kit's sequential Liberty (``build/handoff_liberty``, from
``flow/icg_liberty.py``) in which the clock gates' open-gate clock arc has no
``when`` condition, so that the registers behind a gate held open by case
analysis are timed, as in sign-off. The hand-off records of runs route-4,
release-2 and closure-4, and the records of runs closure-1 and release-3,
give the checks' figures.


Open items
----------

The block is not signed off in its aspect ratio, which the sign-off command
does not measure. The outline is 1.46:1 (244.674 x 167.40 um), not near 2:1
as the specification asks, because the two weight-store banks, turned by 90
degrees into strips, cannot be routed (the kit's pins on their edge cannot be
reached, run route-3 and design review R1), and standing upright they set the
height. This is the row ``aspect`` in ``signoff/pending``.

In ``scan_shift``, the timer takes the BIST's clock gate (``u_mbist_gate``)
as shut. OpenSTA's constant propagation gives the output of an integrated
clock gate without a ``function`` (the kit's have a ``state_function``) the
value 0 whenever its clock-gate enable pin is 0, and does not read the test
enable. In that mode the gate's enable is 0 (``mbist_mode`` 0) and its test
enable 1 (``scan_enable`` 1), so the gate passes the clock in silicon, but
sign-off, like ``make handoff-sdc-check``, times none of the BIST registers
behind it (27 on chains 4 and 5 in release 1.4), nor ``mbist_start``,
``mbist_done`` and ``mbist_fail``, in ``scan_shift``. This is the row
``scan_shift_bist_clock`` in ``signoff/pending``, a fault of the sign-off
command's timer and not of the design, and signoff 1.6d still shows it. ``make
scan-shift-timing``, one of the project's own scripts in ``make signoff``,
stands in. It reads the mode as sign-off does, opens each gate whose enable is
0 and test enable 1 by holding its enable at 1 (the same open-gate arc), and
times those registers' shift paths at SS, TT and FF. On release 1.4's database
(run release-8) the worst hold among them is +15.77 ps at FF and setup
+5.64 ns at SS. ``make scan-shift-timing-test`` sees the check fail with the
gate left shut and with 60 ps more hold uncertainty.

Hold at FF (+0.50 ps in ``scan_shift``, +1.5 ps in ``func``) and the
port-register skew (48.2 of 55.6 ps) of release 1.4 pass with little margin.

Neither row matched a check of the sign-off command, so neither stopped or
excused anything in run release-8.

The kit's tech LEF has no ``OVERLAP`` layer, so OpenROAD warns on the
abstract's outline (ODB-0176) and takes the block as a full rectangle. With
OpenROAD the die top must place the TSV field in the opening by hand. No die
top has been built with the new abstract.

The models are exact for the specification's driver and 10 fF load, so a
slower driver at the top must be timed flat or given margin. Since release
1.1 each of the three modes has its models.
