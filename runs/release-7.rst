release-7: release 1.4
======================

Release 1.4 is a new layout of the block from ECO 2's RTL with ECO 3's change
(``eco3.rst``), with the spare cells of release 1.2's plan added to its routed
database. The build was made in a clone beside the project's, with
``build/`` a link to a new, empty folder under ``/var/cache`` and the
specification's limit files copied with ``rsync`` first (``signoff lock``:
LOCK PASS, 0 of 32 locked files missing or changed).

Build
-----

The clone was taken at commit 0bde013 at 06:04 UTC and ran ``make eco3``
(synthesis to GDS, then the spare stage) and then the views. Synthesis,
floorplan and placement took 16 minutes, the clock tree 4, global routing 6
and detailed routing 35 (peak 29.8 GB), and the flow's single ECO round 24.

The floorplan check on the placed database::

    PASS utilization: 53.2% over the core less the keep-out, 49.1% over the core (cells 9382, taps 192, macros 10426 um2)
    PASS chains: 8 chains of 1193, 1194, 1193, 1194, 1193, 1194, 1194, 98 flops

against 52.4% and 9,105 um2 for release 1.3's RTL placed by the same flow
(a placement made at the start of this work and not kept).

First ECO round
---------------

After detailed routing the ECO round's own extraction read::

    ECO round 1 before slow  setup WNS    -34.5 TNS     -116.1  hold WNS     17.4 TNS        0.0 (ps)
    ECO round 1 before fast  setup WNS    242.1 TNS        0.0  hold WNS    -25.9 TNS     -100.9 (ps)

with 181 pins over the slew limit, against 17 in run closure-1. The worst
setup endpoints were the lane clock gates' enables (-34.5 ps), which the
round bypasses, the feature-row banks' BIST compare registers (-19.4 ps) and
a bank's write data (-8.7 ps). The round's keep-out split took 92 nets with
slew violations apart at the keep-out, moving their far loads to new buffers
at its corners, and repaired what was left::

    ECO cells: 252 new, 2 resized, 0 moved, 0 removed; 215 nets to route again
    ECO round 1 after slow  setup WNS    -45.0 TNS     -100.3  hold WNS     25.5 TNS        0.0 (ps)
    ECO round 1 after fast  setup WNS    241.5 TNS        0.0  hold WNS      4.1 TNS        0.0 (ps)

The last stage's report gave setup -20.5 ps at SS and 12 pins over the slew
limit, every one of them the input of a corner buffer that the split had
made (``keepout_buf_1_41/A`` at 0.574 ns, the others 0.364 to 0.573 ns):
the wire from the driver to the corner is long, and the round's second
repair, which estimates new nets without extraction, did not see it. The
database was 54.5% over the core less the keep-out before the spare cells,
against the floorplan check's bound of 55%.

The run was stopped in the spare stage at about 07:30, and commit bab0423
gave release 1.4's flow a second ECO round. The clone moved to it
(``git pull --ff-only``), and ``make eco3`` found every stage up to the
routing up to date and ran the ECO stage again, whose first round is the
same.

Second ECO round
----------------

The first round gave the same database again. The second round split one
more net at the keep-out and repaired 52 slew violations by buffering::

    ECO round 2 before slow  setup WNS    -45.0 TNS     -100.3  hold WNS     25.5 TNS        0.0 (ps)
    ECO cells: 31 new, 10 resized, 0 moved, 0 removed; 75 nets to route again
    ECO round 2 after slow  setup WNS    -24.9 TNS     -964.8  hold WNS     25.5 TNS        0.0 (ps)
    ECO round 2 after fast  setup WNS    241.8 TNS        0.0  hold WNS      5.3 TNS        0.0 (ps)

The last stage's report then read setup -0.32 ps and 5 pins over the slew
limit, all inputs of corner buffers of the first round
(``keepout_buf_1_44/A`` 0.539 ns, ``_41`` 0.524, ``_7`` 0.504, ``_78`` 0.458,
``_42`` 0.360 ns). A corner buffer faces no side of the keep-out, so the
split never takes its input net apart, and the repair estimates that net as
a straight wire through the keep-out. This is the cause to mend next: a
second buffer at the corner on the driver's side, or the corner buffer's
input net split like any other.

The spare stage planned and placed 106 clusters, 1,378 cells::

    SPARES PLAN: 106 clusters (11 reach, 42 grid, 2 unit, 31 snapped, 20 control; 23 grid points dropped), 1378 cells, 163.8 um2; farthest logic cell 19.9 um from a site

The stage ran 08:17 to 08:35, and the views 08:35 to 08:42. The abstract
built equalled the committed one byte for byte, and the 18 timing models
were committed from this build (commit 9e7cb94).

Sign-off
--------

The clone moved to commit 9e7cb94 (``git pull --ff-only``; no stage's inputs
changed) and ran ``signoff run signoff/raiatea_npu_eco3.toml --record -j 8``
from 09:37 to 10:06::

    FAIL  electrical   10 of 19 items passed, 522 s
    FAIL  clocks       21 of 24 items passed, 942 s
    SIGNOFF FAIL raiatea_npu_eco3 (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, levels, faults, record

    electrical slew/func/SS 5 pins over; worst keepout_buf_1_44/A 0.5392 ns (at most 0.32), keepout_buf_1_41/A 0.5241 ns (at most 0.32)
    clocks slew/func/TT 68.469 ps (at most 60), g_lane[0].u_lane.round_relu$_DFF_P_/CLK; 2 of 8461 pins over

The same slew pins fail in every mode, and the clock slew at TT in every
mode. Every other group passed: lock (2 of 2), rebuilt (19 of 19), frozen
(13 of 13 against the run's own database before the spares), goals (5 of
5: 1,378 cells added, 0 moved), equivalence, crossings, bench, coverage,
mutants, gatesim, timing (setup +5.1 ps at SS, hold +3.3 ps at FF), power,
IR, routing, DRC and LVS. The record wrote 19 figures to ``signoff.csv``.
With the two rows added to ``signoff/pending``, ``signoff run --only
electrical,clocks`` reads both groups as open. ``signoff run --release`` and
``make signoff`` were not run, since the release bars need nothing open and
the record run had already judged every group on this build.

================================  ===========  ==========
Figure                            release-6    release-7
================================  ===========  ==========
setup, SS                         +25.6 ps     +5.1 ps
hold, FF                          +5.37 ps     +3.33 ps
slew pins over                    0            5
clock slew, TT                    44.7 ps      68.5 ps
cells placed                      72,926       74,945
cell area                         9,774 um2    10,067 um2
utilization (spec's)              54.2%        55.0%
power                             47.49 mW     48.25 mW
IR drop, virus power              1.88%        1.85%
wire                              438,296 um   476,886 um
lane rate, power virus            97.76%       98.14%
================================  ===========  ==========

The project's own scripts (``make eco3-scripts``, 09:37 to 09:45) passed:
``RESET_XCHECK PASS``, ``SCAN_SHIFT PASS`` (8 chains, 1,450 cycles),
``PASS vt: SLVT is 13.47%``, ``FLOORPLAN CHECK PASS`` (utilization 55.0%
over the core less the keep-out, at the check's bound), ``SCAN SHIFT TIMING
PASS`` (hold +3.33 ps at FF) and the spare reach check (0 of 73,567 logic
cells beyond 25 um, farthest 21.82 um).

Not run on this database: ``make handoff-check``, ``make handoff-sdc-check``,
``make virus-activity`` and the IR maps. The integration notes' figures that
name earlier runs were not measured again.
