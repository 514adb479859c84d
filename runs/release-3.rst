release-3: release 1.0.1 from a clean checkout
===============================================

Commit cfbac53 was cloned into a new folder with an empty build folder (a
link to a new, empty folder under ``/var/cache``), on a machine whose
``/var/cache`` held no earlier build. ``make signoff`` ran there from 12:54
to 14:39. When it reached the sign-off command, ``signoff run
signoff/raiatea_npu.toml --release -j 8 --out build/signoff_release`` was
started on the same checkout and build (14:16 to 14:33), so the two
sign-off runs ran side by side, each with its own output folder. Then
``make handoff-check`` and ``make handoff-sdc-check`` ran on the same build.

Flow
----

The flow took 1 h 09 min to GDS on this machine: synthesis 3 min,
floorplan 2 min, placement 9 min (global placement 5), the clock tree
3 min, global routing 4 min, detailed routing 26 min, the ECO stage 18 min
and the last stage 4 min. The hand-off views took 13 minutes (the three
SDCs 8 of them). The ECO round routed in **one attempt**, with no DRT-1231
and no retry::

    ECO round 1 on 5_3_fillcell.odb: 169 cells new, 1 resized, 0 moved, 0 removed; 141 nets routed again, 0 of them clock nets, 50 for a wire on a gcell line at a pin; 0 repair buffers moved to their loads' side of the keep-out; first attempt
    round 1 before slow  setup WNS    -90.7 TNS     -199.3  hold WNS     19.5 TNS        0.0 (ps)
    round 1 before fast  setup WNS    213.8 TNS        0.0  hold WNS      2.1 TNS        0.0 (ps)
    round 1 after slow  setup WNS      5.3 TNS        0.0  hold WNS     25.6 TNS        0.0 (ps)
    round 1 after fast  setup WNS    214.3 TNS        0.0  hold WNS      5.1 TNS        0.0 (ps)

These are the ECO's own figures (``func`` mode, its own timing session),
not the sign-off command's. The lines that closure-4's record quotes
(the first and the two after lines) are equal here. No buffer of the second keep-out split qualified to move to its
loads' side (0 moved), as in closure-4.

Closure-4's databases were on another machine and no longer exist, so this
build's databases were not compared with them byte for byte (release-2
was). The comparison made is of figures: the 16 figures that closure-4's
``--record`` wrote to ``runs/signoff.csv`` equal this run's to six digits,
and the seven committed views equal the ones built (``rebuilt``, 7 of 7).

Verdict of ``make signoff``
---------------------------

``signoff run signoff/raiatea_npu.toml -j 8`` (about 18 minutes, beside
the release run): **SIGNOFF PASS**, 30 groups passed; ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable. ``lock`` ran in the
run itself this time (2 of 2 items), since the checkout holds the
specification's limits. ``signoff/pending`` lists ``aspect`` and
``scan_shift_bist_clock``; neither matches an item of the command's checks,
so neither stopped or excused anything in the run.

The project's own scripts that ``make signoff`` runs after it all passed on
this build's ``6_final.odb``: the four-state reset check (15 control outputs
known for 200 core cycles after reset, and its run without reset failing),
scan shift through all eight chains (1,159 flops each in chains 0 to 5,
1,160 in chain 6, 100 in chain 7, 1,416 cycles), the shift timing of the 28
BIST registers that sign-off leaves without a clock in ``scan_shift`` (below),
the SLVT share (15.67% of 71,551 cells, at most 28%), the floorplan check
(53.8% over the core less the keep-out) and the clock report.

==============================  ===========================================
Figure (sign-off command)       release-3
==============================  ===========================================
setup, SS, func and mbist       +27.5 ps
setup, scan_shift, SS           +0.93 ns
hold, every mode, FF / TT / SS  +5.11 / +13.35 / +25.60 ps
slew                            0 pins over 0.32 ns; worst 0.274 / 0.246 / 0.255 ns
port-register skew              30.2 ps at SS, 30.6 ps at TT and FF (limit 55.6)
register skew                   62.4 ps
clock slew, TT                  44.7 ps (limit 60)
core_clk mean arrival           337 / 259 / 217 ps at SS / TT / FF
placed cells, logic cells       71,551, 64,898
cell area, wire                 9,611 um2, 437,130 um
power, virus, TT                47.48 mW (SRAMs 23.54 mW)
IR drop, VDD / VSS              1.88% / 1.72%
DRC, routing, LVS               clean (0 router violations)
bench lane rate                 97.76% (power virus), 92.25% (sparse)
coverage, mutants               99.93% lines, 99.48% branches, 86.7% killed
==============================  ===========================================

Shift timing of the BIST registers (``make scan-shift-timing``), worst over
the 28 registers, with no register left without a clock:

======  ============  =============  ===========  ============
Corner  Setup in      Setup out      Hold in      Hold out
======  ============  =============  ===========  ============
SS      5,686.75 ps   5,630.81 ps    44.57 ps     44.57 ps
TT      5,764.85 ps   5,738.27 ps    26.46 ps     26.46 ps
FF      5,808.81 ps   5,790.54 ps    17.19 ps     17.19 ps
======  ============  =============  ===========  ============

Verdict of ``signoff run --release``
------------------------------------

**SIGNOFF PASS**, 30 groups passed, exit 0, release bars on, with the same
not-applicable groups. Its figures equal the first run's, except the RTL
simulation's run time (0.475 s against 0.441 s). No check failed, so the
release bars, under which nothing may be open, found nothing open.

Hand-off checks
---------------

On this build's views (``build/handoff``):

- ``make handoff-check`` (4 minutes): HANDOFF CHECK PASS. At SS, TT and FF,
  for input setup, input hold, output setup and output hold over 119
  inputs and 87 outputs, model minus block is -0.0 to +0.0 ps. The
  references of ``core_clk`` were 361.5 / 312.1 ps at SS, 278.0 / 240.9 ps
  at TT and 231.9 / 201.2 ps at FF (late / early), as in closure-4. The
  abstract check passed (opening, obstruction, 14 landings, 42 + 42 feed
  points).
- ``make handoff-sdc-check`` (20 minutes): HANDOFF SDC CHECK PASS, hand-off
  minus sign-off within -0.001 to +0.002 ps in every mode and corner (208
  ports in ``func`` and ``mbist``, 203 in ``scan_shift``).
- The check's scripts had been moved onto one shared report helper since
  closure-4, so they were seen to fail once more. A copy of this build's
  netlist, abstract and six models, with the SS late model replaced by
  release 1.0's (commit 77e287e), was checked with ``make handoff-check
  HANDOFF_CHECK_VIEWS=...`` and a work folder of its own. Every comparison
  at TT and FF, whose models were release-3's own, passed, as did SS input
  hold and output hold, which read the early SS model. It failed::

      FAIL SS inputs setup: 119 ports outside -10% of the reference to +1 ps
          pix_first: block 27.5 ps, model 65.6 ps (+38.1, reference 361.5 ps)
      FAIL SS outputs setup: 87 ports outside -10% of the reference to +1 ps
          wld_ready: block 72.1 ps, model 116.8 ps (+44.7, reference 361.5 ps)
      HANDOFF CHECK FAIL

Worst block slacks at the ports, as the check gives them: input setup 27.5 ps
(``pix_first``, SS), input hold 6.7 ps (``wld_data[1]``, FF), output setup
39.8 ps (``res_valid``, SS), output hold 49.3 ps (``ring_out_data[7]``, FF).

What this run does not show
---------------------------

- The outline is 1.46:1, not near 2:1 (``aspect`` in ``signoff/pending``,
  design review R1). The block is not signed off in that respect, although
  both runs passed, since the command does not measure the aspect ratio.
- In ``scan_shift`` the sign-off command's timer leaves the 28 BIST
  registers behind ``u_mbist_gate`` without a clock (``scan_shift_bist_clock``
  in ``signoff/pending``, a fault of the command's timer). The project's own
  ``make scan-shift-timing`` stands in and passed (table above).
- The build was not compared byte for byte with closure-4's, whose
  databases no longer exist; only the recorded figures and the views were
  compared.
- Both sign-off runs ran side by side on one build; the release run did not
  follow the first one.
- The flow's times are this machine's and are about a third of release-2's
  on the earlier one; they are not comparable.
