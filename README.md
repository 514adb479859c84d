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

![Routed layout, run route-4](runs/layout_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is in
`doc/design_review.rst`.

## Targets and measured results

Flow and sign-off figures are from run route-4 (commit 17e2aa0): the frozen
outline routed to GDS, repaired by the ECO stage, and its whole sign-off run
in func, scan_shift and mbist at SS, TT and FF. Earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +14.3 ps at SS (func, mbist), +0.93 ns in scan_shift | route-4 |
| Hold | met at every corner | -41.6 ps at FF, -28.2 ps at TT on one scan-in pin (`u_frow.r1_edge_zero/SI`); met at SS | route-4 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,898 logic cells at LANES = 3 (74,585 placed with buffers) | route-4 |
| Power | power virus on the final netlist | 47.64 mW, SRAMs 23.54 mW | route-4 |
| Outline | near 2:1 at 54% over the core less the keep-out | 1.46:1 (244.674 x 167.40 um die, frozen); 54.3% after routing (sign-off: 50.2% over the core) | route-4 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | route-4 |
| Pins | pixels and weights west, results east, ring south | 215 ports on their edges | route-4 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | route-4 |
| Bumps | 50 um pitch, none over the keep-out | offset (27.5, 33.7) um, 14 bumps, one position left out | route-4 |
| SLVT share | at most 28% of cells | 15.0% | route-4 |
| Static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | VDD 1.88%, VSS 1.74% | route-4 |
| DRC, routing | clean | 0 markers beyond stock rules, 0 router violations, LVS clean | route-4 |
| Coverage | 90% of lines and branches | 99.93% lines, 99.48% branches | route-4 |
| Sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF FAIL: hold (one pin), port skew (57.6 ps, limit 55.6), slew (7 pins) open | route-4 |

Figures from the bench come from `signoff run signoff/raiatea_npu.toml`.
The flow figures name the run in `runs/`, where the table of runs and a record
of each run are kept.

## Status

The RTL is frozen (see the specification's RTL freeze section). The outline
is fixed at 244.674 x 167.40 um with the bump offset (27.5, 33.7) um.

The weight-store banks stand upright. Turned, as first planned, their pins
cannot be reached (run route-3), so the outline is 1.46:1 rather than 2:1.

Closed: the specification, the reference model, the full RTL at LANES = 3,
the testbench (twelve runs, coverage and mutant bars met, also on the gate
netlist), the constraints for the three modes, and the flow to GDS: scan in
eight chains, the clock tree (tree buffers moved to their loads, each SRAM
clock pin on a leaf buffer of its own), routing with no overflow and no DRC
marker, an ECO stage on the routed database, and the project's own checks.
In run route-4 setup, IR drop, power, crossings, clock slew, DRC and LVS pass.

Open, each in `signoff/pending`: one hold miss at FF and TT that the ECO's
routing left, port-register skew 2 ps over its limit at SS, and 7 pins just
over the slew limit at SS. The design is not signed off.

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
    make final           # clock tree, routing, ECO, GDS (about 3 hours, 14 threads)
    make                 # the whole sign-off: flow to GDS, signoff, own scripts
    make cases           # regenerate the test cases from the model

`build/` holds every result and is never committed.
