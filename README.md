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

![Placed cells by unit, run release-2](runs/layout_units.png)

The picture shows run release-2's placed cells (the same layout as run
closure-3's, from which it was drawn) coloured by unit, with the
nine SRAMs, the TSV keep-out and a tick for each pin on its edge (`make
layout-units`). The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the design review table is in
`doc/design_review.rst`, and the die top's integration notes are in
`doc/integration.rst`.

## Targets and measured results

Release 1.0 is commit 563c781 (tag `v1.0`). Flow and sign-off figures are
from run release-2, the release run: a clean checkout of that commit with an
empty build folder, `make signoff` (the flow to GDS, the hand-off views, the
whole `signoff run signoff/raiatea_npu.toml` in func, scan_shift and mbist at
SS, TT and FF, and the project's own scripts), then `signoff run
signoff/raiatea_npu.toml --release` on the same build. Its databases equal
those of run closure-3 byte for byte, so `runs/signoff.csv` (closure-3's
recorded run) holds the same figures. Earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +27.9 ps at SS (func, mbist), +0.93 ns in scan_shift | release-2 |
| Hold | met at every corner | +5.1 ps at FF, +13.4 ps at TT, +25.6 ps at SS | release-2 |
| Port-register skew | within 5% of the period (55.6 ps) | 30.3 ps at SS, 30.7 ps at FF | release-2 |
| Clock slew | at most 60 ps at TT | 44.8 ps | release-2 |
| Slew | at most 0.32 ns | 0 pins over; worst 0.274 ns at SS, 0.246 ns at TT, 0.255 ns at FF | release-2 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,898 logic cells at LANES = 3 (71,551 placed with buffers) | release-2 |
| Power | power virus on the final netlist | 47.49 mW (SRAMs 23.54 mW) | release-2 |
| Static IR drop | at most 3% at 1.25 x virus power | VDD 2.35%, VSS 2.16% (1.88% and 1.72% at virus power) | release-2 |
| Outline | near 2:1 at 54% over the core less the keep-out | **1.46:1** (244.674 x 167.40 um die, frozen); 53.8% over the core less the keep-out, 49.7% over the core | release-2 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | release-2 |
| Pins | pixels and weights west, results east, ring south | 213 signal pins on their edges | release-2 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | release-2 |
| Bumps | 50 um pitch, none over the keep-out | offset (27.5, 33.7) um, 14 bumps, one position left out | release-2 |
| SLVT share | at most 28% of cells | 15.7% | release-2 |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS clean, 0 router violations | release-2 |
| Coverage, mutants | 90% of lines and branches | 99.93% lines, 99.48% branches, 86.7% of mutants killed | release-2 |
| Sign-off | `signoff run` gives SIGNOFF PASS | `make signoff`: SIGNOFF PASS (the outline's aspect listed in `signoff/pending`); `--release`: SIGNOFF PASS | release-2 |

The bench figures come from `signoff run signoff/raiatea_npu.toml`. The IR
figure at 1.25 x virus power is the measured drop scaled by 1.25 (`make
ir-maps`). Figures that rest on the SRAMs' typical-only views are estimates
(see the integration notes).

## Status

Release 1.0 is commit 563c781, made by run release-2 from a clean checkout
with an empty build folder (`runs/release-2.rst`):

- `make signoff`: SIGNOFF PASS, 29 groups passed, and the project's own
  scripts passed (floorplan check, scan shift through all eight chains,
  four-state reset check, SLVT share 15.67%). The hand-off abstract and
  Liberty models that it built equal the committed ones in `views/`.
- `signoff run signoff/raiatea_npu.toml --release` on the same build:
  SIGNOFF PASS, 29 groups passed, nothing open under the release bars. In
  the clean checkout's folder the command had no copy of the specification's
  limits to compare (`lock` not applicable); `signoff run --only lock` on
  another checkout of the same commit passed.

The block is **not signed off in its aspect ratio**, which the sign-off
command does not measure: the outline is 1.46:1 (244.674 x 167.40 um), not
near 2:1 as the specification asks, because the
two weight-store banks, turned by 90 degrees into strips, cannot be routed
(the kit's pins on their edge cannot be reached; run route-3, design review
R1), and standing upright they set the height. This is the one row in
`signoff/pending`.

Closed: setup and hold in every mode and corner, slew, port budgets and
port-register skew, clock slew, crossings, power, IR drop, DRC, LVS, routing,
the bench on RTL and gates, coverage, mutants and equivalence, and the
committed views. The RTL is frozen, and the outline is fixed at 244.674 x
167.40 um with the bump offset (27.5, 33.7) um.

Also open:

- The ECO stage's first attempt stops on DRT-1231 (a pin without an access
  point) at the same pin in every clean build; its second attempt, with that
  net routed again, is clean. A clean `make signoff` takes about 4 h 15 min,
  40 minutes of it that first attempt.
- Some repair buffers of the ECO's second keep-out split sit on the
  keep-out's north or east edge with their loads south of it, so a few
  paths go round the keep-out twice. Setup is met; moving such a buffer to
  its loads' side was not tried.
- CI (`make ci`) takes about 40 minutes on a quiet machine, not 20: the
  flow's global placement alone takes 12 to 13 minutes and detailed
  placement with its resizing 8 to 10, and the checks on those databases
  wait for them.

## Hand-off views

`make handoff` writes the die top's views of the final database into
`build/handoff/`:

| View | Files | Target |
|---|---|---|
| Layout | `raiatea_npu.gds` | `handoff-views` |
| Netlist | `raiatea_npu.v`, and `raiatea_npu_physical.v` with fill, tap and supply pins | `handoff-views` |
| Abstract | `raiatea_npu.lef` | `handoff-views` |
| Timing models | `raiatea_npu_ss.lib`, `_tt.lib`, `_ff.lib`, func mode, one corner a session | `handoff-views` |
| Parasitics | `raiatea_npu_slow.spef`, `raiatea_npu_fast.spef` (one RC rule set) | `handoff-views` |
| Constraints | `raiatea_npu_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc`, with the budget reference as figures per corner, read with the clock-gate copies of the kit's sequential Liberty (integration notes) | `handoff-views` |
| Activity, IR maps | `power_virus.saif`, `ir/` | `virus-activity`, then a sign-off run, then `handoff-power` |

The abstract and the three models are committed in `views/` (`make
handoff-update`), and every whole sign-off run checks that they equal the
ones just built. `make handoff-check` times the models against the block, and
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

    make ci              # the test command, about 35 to 40 minutes: model
                         # tests, reset check, flow to placement and its
                         # checks, scan shift, SLVT share, signoff --early,
                         # and signoff --only lock,design,bench,coverage,mutants
    make place-detail    # synthesis, floorplan, placement (build/flow)
    make check-floorplan # the floorplan check on the placed database
    make final           # clock tree, routing, one ECO round, GDS (about 3 hours);
                         # ECO_ROUNDS=N for up to N rounds
    make                 # the whole sign-off: flow to GDS, views, signoff, own scripts
    make handoff         # the die top's views (after a sign-off run and virus-activity)
    make handoff-sdc-check # hand-off SDCs against sign-off's constraints (about 35 minutes)
    make virus-activity  # power-virus activity of the final netlist (about 35 minutes)
    make ir-maps         # drop maps of both rails from the last sign-off run
    make cases           # regenerate the test cases from the model

`build/` holds every result and is never committed.
