# Raiatea-NPU

Raiatea-NPU is a compressed-weight CNN engine for the logic die of a stacked
image sensor. It runs a small detection network on every frame, row by row,
with all layers fused and all weights resident in a 4,096-word SECDED weight
store. Filters are pruned with one zero pattern per lane group, weight-shared
through a 16-entry codebook per layer and coded with canonical Huffman codes
of at most 12 bits. Each of the three lanes applies one INT8 weight to eight
pixels per cycle with 24-bit saturating accumulation. The block is one flat
level, `raiatea_npu`, in ASAP7 at 900 MHz (`core_clk`, 1.111 ns), with a
daisy-chained register ring on `ring_clk`, memory BIST for its nine SRAMs and
full scan in eight chains.

![Placed cells by unit, run closure-4](runs/layout_units.png)

The picture shows run closure-4's placed cells (the same placement as
release 1.0's) coloured by unit, with the nine SRAMs, the TSV keep-out and a
tick for each pin on its edge (`make layout-units`). The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
design review table is in `doc/design_review.rst`, and the die top's
integration notes are in `doc/integration.rst`.

## Targets and measured results

The figures below are the sign-off command's, from run release-3, release
1.0.1: `make signoff` on a clean checkout of commit cfbac53 with an empty
build folder (`signoff run signoff/raiatea_npu.toml -j 8` in func,
scan_shift and mbist at SS, TT and FF), with `signoff run --release` on the
same build, both SIGNOFF PASS (`runs/release-3.rst`). Its recorded figures
equal those of run closure-4 (`runs/closure-4.rst`), which `runs/signoff.csv`
holds from `signoff run --record`. Earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +27.5 ps at SS in func and mbist, +0.93 ns at SS in scan_shift | release-3 |
| Hold | met at every corner | +5.11 ps at FF, +13.4 ps at TT, +25.6 ps at SS, in every mode | release-3 |
| Port-register skew | within 5% of the period (55.6 ps) | func and mbist, core_clk: 30.2 ps at SS, 30.6 ps at TT and FF | release-3 |
| Clock slew | at most 60 ps at TT | 44.7 ps | release-3 |
| Slew | at most 0.32 ns | 0 pins over; worst 0.274 ns at SS, 0.246 ns at TT, 0.255 ns at FF | release-3 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,898 logic cells at LANES = 3 (71,551 placed with buffers) | release-3 |
| Power | power virus on the final netlist | 47.48 mW (SRAMs 23.54 mW) | release-3 |
| Static IR drop | at most 3% at 1.25 x virus power | VDD 2.35%, VSS 2.16% (1.88% and 1.72% at virus power) | release-3 |
| Outline | near 2:1 at 54% over the core less the keep-out | **1.46:1** (244.674 x 167.40 um die, frozen); 53.8% over the core less the keep-out, 49.7% over the core | release-3 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | release-3 |
| Pins | pixels and weights west, results east, ring south | 213 signal pins on their edges | release-3 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | release-3 |
| Bumps | 50 um pitch, none over the keep-out | offset (27.5, 33.7) um, 14 bumps, one position left out | release-3 |
| SLVT share | at most 28% of cells | 15.7% | release-3 |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS clean, 0 router violations | release-3 |
| Coverage, mutants | 90% of lines and branches | 99.93% lines, 99.48% branches, 86.7% of mutants killed | release-3 |
| Sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS (the outline's aspect listed in `signoff/pending`) | release-3 |

The bench figures come from `signoff run signoff/raiatea_npu.toml`. The IR
figure at 1.25 x virus power is the measured drop scaled by 1.25 (`make
ir-maps`). Figures that rest on the SRAMs' typical-only views are estimates
(see the integration notes).

## Status

Release 1.0.1 is commit cfbac53, made by run release-3 from a clean
checkout with an empty build folder (`runs/release-3.rst`): `make signoff`
gave SIGNOFF PASS (30 groups, the lock compared in the run) and the
project's own scripts passed, `signoff run signoff/raiatea_npu.toml
--release` on the same build gave SIGNOFF PASS, and `make handoff-check`
and `make handoff-sdc-check` passed on its views. Its ECO round routed in
one attempt.

Release 1.0 is commit 563c781, made by run release-2 the same way
(`runs/release-2.rst`).

Release 1.0.1 changes the following from 1.0.

- The ECO round routes in one attempt. Its first attempt used to stop on
  DRT-1231 at `g_lane[2].u_lane.acc[96]$_SDFFE_PN0P_/SI` in every clean
  build, because the route stage left that net's wire touching the pin on a
  gcell line, away from all of the pin's access points. The ECO now routes
  again every net whose wire meets one of its pins on a gcell line that cuts
  the pin (50 nets). The round took 50 minutes in one attempt instead of 83
  in two (run closure-4), and 18 minutes in one attempt in run release-3 on
  a faster machine. A retry on another pin stays possible, and is printed
  as a warning and counted in the round's report.
- `make keepout-detours` reports paths that go round the TSV keep-out
  twice. Release 1.0's database has none, so the remark of run closure-3
  that some did was wrong. The ECO's second keep-out split now moves such a
  buffer to its loads before it splits anything; in closure-4 no buffer
  qualified, nor in release-3.
- The Liberty models carry the block's sign-off OCV, and each corner has a
  late model (`raiatea_npu_<corner>.lib`, read with `-max`) and an early one
  (`raiatea_npu_<corner>_early.lib`, read with `-min`) with the earliest
  clock-to-output for hold. `make handoff-check` holds input setup, input
  hold, output setup and output hold at every budgeted port and corner to
  within +1 ps and -10% of the reference arrival of the block. On
  release-3's views model minus block is -0.0 to +0.0 ps everywhere, and the
  same check fails on the 1.0 models (`runs/handoff-views.rst`).
- The abstract has the keep-out as an opening on every layer, an `OVERLAP`
  outline of the die less the keep-out, and the 14 bump landings open on
  Pad over their own net's M9 straps, which are its only supply pin shapes
  and carry sign-off's IR feed points. `make handoff-abstract-check` checks
  it, and fails on the 1.0 abstract.
- The hand-off SDCs no longer read the sign-off command's helper (see the
  integration notes), and `make handoff-sdc-check` compares their port
  slacks with sign-off's constraints (within 0.002 ps on release-3).
- In scan_shift, `make scan-shift-timing` times the 28 BIST registers that
  the sign-off command's timer leaves without a clock (below).
- The target table gives the sign-off command's figures, with their mode and
  corner.

The block is **not signed off in its aspect ratio**, which the sign-off
command does not measure: the outline is 1.46:1 (244.674 x 167.40 um), not
near 2:1 as the specification asks, because the
two weight-store banks, turned by 90 degrees into strips, cannot be routed
(the kit's pins on their edge cannot be reached; run route-3, design review
R1), and standing upright they set the height. This is the row `aspect`
in `signoff/pending`; the other row, `scan_shift_bist_clock`, is below.
Neither row matched a check of the command, so neither stopped or excused
anything in release-3's runs.

Closed in run closure-4, and again in release-3: setup and hold in every mode and corner, slew, port
budgets and port-register skew, clock slew, crossings, power, IR drop, DRC,
LVS, routing, the bench on RTL and gates, coverage, mutants and
equivalence, and the committed views. The RTL is frozen, and the outline is
fixed at 244.674 x 167.40 um with the bump offset (27.5, 33.7) um.

Also open:

- The kit's tech LEF has no `OVERLAP` layer, so OpenROAD warns on the
  abstract's outline (ODB-0176) and takes the block as a full rectangle. With
  OpenROAD the die top must place the TSV field in the opening by hand. No
  die top has been built with the new abstract.
- The models are exact for the specification's driver and 10 fF load; a
  slower driver at the top must be timed flat or given margin. Only the
  functional mode has models.
- In scan_shift, the timer takes the BIST's clock gate (`u_mbist_gate`) as
  shut: OpenSTA's constant propagation gives the output of an integrated
  clock gate without a `function` (the kit's have a `state_function`) the
  value 0 whenever its clock-gate enable pin is 0, and does not read the
  test enable. In that mode the gate's enable is 0 (`mbist_mode` 0) and its
  test enable 1 (`scan_enable` 1), so the gate passes the clock in silicon,
  but sign-off, like `make handoff-sdc-check`, times none of the 28 BIST
  registers of chain 3, nor `mbist_start`, `mbist_done` and `mbist_fail`,
  in scan_shift. This is the row `scan_shift_bist_clock` in
  `signoff/pending` (a fault of the sign-off command's timer, not of the
  design). `make scan-shift-timing`, one of the project's own scripts in
  `make signoff`, stands in: it reads the mode as sign-off does, opens each
  gate whose enable is 0 and test enable 1 by holding its enable at 1 (the
  same open-gate arc), and times those registers' shift paths at SS, TT and
  FF. On release-3's database, as on closure-4's, the worst hold among them
  is +17.19 ps at FF and setup +5.63 ns at SS, with no register left
  without a clock (`runs/release-3.rst`); `make scan-shift-timing-test` sees the check fail
  with the gate left shut and with 60 ps more hold uncertainty.

## Hand-off views

`make handoff` writes the die top's views of the final database into
`build/handoff/`:

| View | Files | Target |
|---|---|---|
| Layout | `raiatea_npu.gds` | `handoff-views` |
| Netlist | `raiatea_npu.v`, and `raiatea_npu_physical.v` with fill, tap and supply pins | `handoff-views` |
| Abstract | `raiatea_npu.lef` | `handoff-views` |
| Timing models | `raiatea_npu_ss.lib`, `_tt.lib`, `_ff.lib` (late) and `_ss_early.lib`, `_tt_early.lib`, `_ff_early.lib` (early), func mode, one corner a session | `handoff-views` |
| Parasitics | `raiatea_npu_slow.spef`, `raiatea_npu_fast.spef` (one RC rule set) | `handoff-views` |
| Constraints | `raiatea_npu_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc`, with the budget reference as figures per corner, read with the clock-gate copies of the kit's sequential Liberty (integration notes) | `handoff-views` |
| Activity, IR maps | `power_virus.saif`, `ir/` | `virus-activity`, then a sign-off run, then `handoff-power` |

The abstract and the six models are committed in `views/` (`make
handoff-update`), and every whole sign-off run checks that they equal the
ones just built. The models carry the block's OCV, and the integration notes
say how the die top reads them. `make handoff-check` times the models against
the block and runs `make handoff-abstract-check`, which holds the abstract's
keep-out opening, obstructions, pins and bump landings to the floorplan.
`make handoff-sdc-check` times the block under the hand-off SDCs against
sign-off's own constraints (`runs/handoff-views.rst`). The SDCs and their
check read run-time copies of the kit's sequential Liberty
(`build/handoff_liberty`, from `flow/icg_liberty.py`) in which the clock
gates' open-gate clock arc has no `when` condition, so that the registers
behind a gate held open by case analysis are timed, as in sign-off.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and Python 3. `.ci/run` checks that they are there.

The design is flat, one level, so no flat-timing script across a hierarchy is
needed.

## Use

    make ci              # the test command (15 minutes for commit cfbac53 with
                         # a flow build beside it; the flow's placement is
                         # 13 of them): model
                         # tests, reset check, flow to placement and its
                         # checks, scan shift, SLVT share, signoff --early,
                         # and signoff --only lock,design,bench,coverage,mutants
    make place-detail    # synthesis, floorplan, placement (build/flow)
    make check-floorplan # the floorplan check on the placed database
    make final           # clock tree, routing, one ECO round, GDS (about 3 hours);
                         # ECO_ROUNDS=N for up to N rounds
    make                 # the whole sign-off: flow to GDS, views, signoff, own scripts
    make handoff         # the die top's views (after a sign-off run and virus-activity)
    make handoff-check   # models against the block, and the abstract check (about 12 minutes)
    make handoff-sdc-check # hand-off SDCs against sign-off's constraints (about 35 minutes)
    make keepout-detours # paths round the keep-out twice, with setup at SS and hold at FF
    make scan-shift-timing # shift timing of the BIST registers that sign-off leaves
                         # without a clock (about 3 minutes; part of make)
    make virus-activity  # power-virus activity of the final netlist (about 35 minutes)
    make ir-maps         # drop maps of both rails from the last sign-off run
    make cases           # regenerate the test cases from the model

`build/` holds every result and is never committed.
