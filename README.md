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

![Placed cells by unit, run closure-3](runs/layout_units.png)

The picture shows run closure-3's placed cells coloured by unit, with the
nine SRAMs, the TSV keep-out and a tick for each pin on its edge (`make
layout-units`). The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the design review table is in
`doc/design_review.rst`, and the die top's integration notes are in
`doc/integration.rst`.

## Targets and measured results

Flow and sign-off figures are from run closure-3: the flow's routed database
(scan chains reordered after the clock tree) through one round of the ECO of
commit 9b11d79, run by hand, and its whole sign-off run on commit ce25ded
(`signoff run signoff/raiatea_npu.toml -j 10 --record`) in func, scan_shift
and mbist at SS, TT and FF. Earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +27.9 ps at SS (func, mbist), +0.93 ns in scan_shift | closure-3 |
| Hold | met at every corner | +5.1 ps at FF, +13.4 ps at TT, +25.6 ps at SS | closure-3 |
| Port-register skew | within 5% of the period (55.6 ps) | 30.3 ps at SS, 30.7 ps at FF | closure-3 |
| Clock slew | at most 60 ps at TT | 44.8 ps | closure-3 |
| Slew | at most 0.32 ns | 0 pins over; worst 0.274 ns at SS, 0.246 ns at TT, 0.255 ns at FF | closure-3 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,898 logic cells at LANES = 3 (71,551 placed with buffers) | closure-3 |
| Power | power virus on the final netlist | 47.49 mW (SRAMs 23.54 mW in closure-1) | closure-3 |
| Static IR drop | at most 3% at 1.25 x virus power | VDD 2.35%, VSS 2.16% (1.88% and 1.72% at virus power) | closure-3 |
| Outline | near 2:1 at 54% over the core less the keep-out | **1.46:1** (244.674 x 167.40 um die, frozen); 49.6% over the core | closure-3 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | closure-3 |
| Pins | pixels and weights west, results east, ring south | 213 signal pins on their edges | closure-3 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | closure-3 |
| Bumps | 50 um pitch, none over the keep-out | offset (27.5, 33.7) um, 14 bumps, one position left out | closure-3 |
| SLVT share | at most 28% of cells | 15.7% | closure-3 |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS clean, 0 router violations | closure-3 |
| Coverage, mutants | 90% of lines and branches | 99.93% lines, 99.48% branches, 86.7% of mutants killed | closure-3 |
| Sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS (the outline's aspect listed in `signoff/pending`) | closure-3 |

The bench figures come from `signoff run signoff/raiatea_npu.toml`. The IR
figure at 1.25 x virus power is the measured drop scaled by 1.25 (`make
ir-maps`). Figures that rest on the SRAMs' typical-only views are estimates
(see the integration notes).

## Status

Run closure-3's whole sign-off run gave SIGNOFF PASS on commit ce25ded, with
the committed flow's ECO script and the committed views. The RTL is frozen,
and the outline is fixed at 244.674 x 167.40 um with the bump offset
(27.5, 33.7) um.

Closed: setup and hold in every mode and corner, slew, port budgets and
port-register skew, clock slew, crossings, power, IR drop, DRC, LVS, routing,
the bench on RTL and gates, coverage, mutants and equivalence, and the
committed views, and the project's own scripts on closure-3's final
database (floorplan check, scan shift through all eight chains, four-state
reset check, SLVT share). The slew misses of closure-1 and release-1 were on nets
whose loads lie across the TSV keep-out from their drivers; the ECO now
hands those loads to a buffer at the keep-out's corner, before its repair
and again on the nets that the repair makes (runs closure-2, release-1 and
closure-3).

Open, in `signoff/pending`:

- The outline is 1.46:1, not near 2:1, because the turned weight-store banks
  cannot be routed (run route-3, design review R1).

Not signed off from a clean build, and release 1.0 is not made. Closure-3's
ECO round was run by hand on the flow's routed database; a clean `make`
runs the same round but may route one net differently (run closure-3's
record). The only clean-checkout run so far, release-1 on commit 3e55b97,
gave SIGNOFF FAIL on 5 slew pins (worst 0.392 ns), which the later ECO
script addresses, and on views that were an earlier run's. The project's
own scripts passed on release-1's database. Release 1.0 needs `make
signoff` from a clean checkout with an empty build folder (about five
hours) and `signoff run signoff/raiatea_npu.toml --release`.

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
| Constraints | `raiatea_npu_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | `handoff-views` |
| Activity, IR maps | `power_virus.saif`, `ir/` | `virus-activity`, then a sign-off run, then `handoff-power` |

The abstract and the three models are committed in `views/` (`make
handoff-update`), and every whole sign-off run checks that they equal the
ones just built. `make handoff-check` times the models against the block
(`runs/handoff-views.rst`).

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
    make virus-activity  # power-virus activity of the final netlist (about 35 minutes)
    make ir-maps         # drop maps of both rails from the last sign-off run
    make cases           # regenerate the test cases from the model

`build/` holds every result and is never committed.
