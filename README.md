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

![Placed floorplan](runs/layout_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is in
`doc/design_review.rst`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | placed worst slack +18.7 ps at SS (ideal clocks); -43 ps after the clock tree | place-lanes3, route-1 |
| Placed slack (trial) | no worse than -0.056 ns | +0.019 ns | place-lanes3 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,486 logic cells at LANES = 3 | synth-lanes |
| Outline | 2:1 at 54% over the core less the keep-out | 281.3 x 140.9 um die, 52.9% (49.9% over the whole core) | place-lanes3 |
| Keep-out | no cell, wire or strap | empty, blocked on M1 to M9 | place-lanes3 |
| Pins | pixels and weights west, results east, ring south | 215 ports on their edges | place-lanes3 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | place-lanes3 |
| Bumps | 50 um pitch, none over the keep-out | offset (40.5, 20.5) um, 14 bumps, one position left out | place-lanes3 |
| SLVT share | at most 28% of cells | 16.2% after placement (`make check-vt`) | place-lanes3 |
| Static IR drop | at most 3% at 1.25 x virus power | not run yet | |
| Sign-off | `signoff run` gives SIGNOFF PASS | not run on a routed design yet | |

Figures from the bench come from `signoff run signoff/raiatea_npu.toml
--only bench` on the commit that holds this README. The flow figures name the
run in `runs/`, where the table of runs and a record of each run are kept.

## Status

Closed: the specification, the reference model and case generator, the full
RTL at LANES = 3, the testbench (twelve runs, all passing on the RTL, coverage
and mutant bars met), the constraints for the three modes, and the flow
through detailed placement with the floorplan, power grid, scan stitching,
the floorplan check and the scan-shift simulation through all eight chains.

Open: the clock tree is built (SRAM clock pins hung on the register tree)
but not closed (a fresh session reads -43 ps setup and -124 ps hold), and
global routing stops at pin access on one pin of each rotated weight-store
bank (runs `route-1`, `route-2`). So there is no GDS, no power or IR figure and
no whole sign-off run yet. The outline and bump offset are fixed at RTL
freeze, which has not been declared. `signoff/pending` lists every sign-off
item that is not met yet.

The design is not signed off.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and Python 3. `.ci/run` checks that they are there.

The design is flat, one level, so no flat-timing script across a hierarchy is
needed.

## Use

    make ci              # the test command, about 40 minutes: model tests,
                         # reset check, flow to placement and its checks,
                         # scan shift, SLVT share, signoff --early, and
                         # signoff --only lock,design,bench,coverage,mutants
    make place-detail    # synthesis, floorplan, placement (build/flow)
    make check-floorplan # the floorplan check on the placed database
    make route final     # clock tree, routing, GDS (stops at global routing now)
    make                 # the whole sign-off: flow to GDS, signoff, own scripts
    make cases           # regenerate the test cases from the model

`build/` holds every result and is never committed.
