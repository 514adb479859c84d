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

![Placed cells by unit, run release-8](runs/layout_units.png)

The picture shows release 1.4's placed cells (run release-8) coloured by
unit, with the nine SRAMs, the TSV keep-out and a tick for each pin on its
edge (`make eco3-picture`). The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, the design review table is in
`doc/design_review.rst`, the die top's integration notes are in
`doc/integration.rst`, and the release notes are in `doc/releases.rst`.

## Targets and measured results

The figures below are the sign-off command's for release 1.4, from run
release-8: a clean clone with an empty build folder that built the flow on
ECO 3's RTL to GDS, added the spare cells and ran `signoff run
signoff/raiatea_npu_eco3.toml --record`, `make signoff` and `signoff run
--release` in func, scan_shift and mbist at SS, TT and FF
(`runs/release-8.rst`), whose figures `runs/signoff.csv` holds. Release
1.3's figures are in `runs/release-6.rst`, and earlier releases' in
`runs/release-5.rst` to `runs/release-3.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +7.0 ps at SS in func and mbist, +0.93 ns at SS in scan_shift | release-8 |
| Hold | met at every corner | +0.50 ps at FF (scan_shift), +1.5 ps at FF in func and mbist, +11.8 ps at TT, +25.4 ps at SS | release-8 |
| Port-register skew | within 5% of the period (55.6 ps) | 48.2 ps (worst over modes and corners) | release-8 |
| Clock slew | at most 60 ps at TT | 54.1 ps, 0 of 8,461 clock pins over | release-8 |
| Slew | at most 0.32 ns | 0 pins over | release-8 |
| Power-virus lane rate | at least 95% | 98.14% (19,200 steps in 19,564 cycles) | release-8, power_virus |
| Lane rate with G even | at least 95% | 95.52% (1,005 cycles a 960-step unit while a pixel row enters) | release-8, eco3_even_g_rate |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | release-8, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 66,442 logic cells (sign-off's `logic_cells`) and 76,427 cells in all (`synth_cells`) at LANES = 3; 74,942 placed, with repair buffers, the clock tree and 1,378 spare cells | release-8 |
| Power | power virus on the final netlist | 48.28 mW (SRAMs 23.54 mW) | release-8 |
| Static IR drop | at most 3% at 1.25 x virus power | 2.31% (1.85% at virus power, worst rail) | release-8 |
| Outline | near 2:1 at 54% over the core less the keep-out | **1.46:1** (244.674 x 167.40 um die, frozen); 54.99% over the core less the keep-out with the spares, 50.8% over the core | release-8 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | release-8 |
| Pins | pixels and weights west, results east, ring south | 215 ports on their edges, abstract equal to release 1.3's | release-8 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | release-8 |
| SLVT share | at most 28% of cells | 13.5% | release-8 |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS clean, 0 router violations | release-8 |
| Spare cells | every logic cell within 25 um of a complete cluster, one in each control unit's region | 106 clusters (1,378 cells) | release-8 |
| Coverage, mutants | 90% of lines and branches | 99.71% lines, 99.17% branches, 86.7% of mutants caught (at least 85%), 90% of control mutants | release-8 |
| Sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS, 31 groups, in `make signoff` and in `signoff run --release` on the same build | release-8 |

The IR figure at 1.25 x virus power is the measured drop scaled by 1.25.
Figures that rest on the SRAMs' typical-only views are estimates (see the
integration notes).

## Status

Release 1.4 is **signed off** (commit 4be8a62, run release-8), with the two
standing rows below. It is a new layout of ECO 2's RTL with ECO 3's change
(`runs/eco3.rst`): the SRAMs go to the BIST only during a run, so
`mbist_mode` set right after a load no longer corrupts the layer
descriptors, and the pixel queue is one queue for each bank, so pixel words
with `G` even no longer cost an issue cycle each. Run release-8 built it on
a clean clone (`runs/release-8.rst`). `make signoff` and `signoff run
--release` gave SIGNOFF PASS on the same build, and the project's own scripts
passed (reset check, scan shift through all eight chains, scan-shift timing,
SLVT share, floorplan at 54.99% and the spare reach check). `make
handoff-check`, `make handoff-sdc-check` and `make virus-activity` passed on
its database, and the hand-off models in `views/` are its own. Hold at FF
(+0.50 ps) and the port-register skew (48.2 of 55.6 ps) pass with little
margin.

Release 1.3 (commit b2b9f4b, run release-6), release 1.2 (c4bea2a,
release-5), release 1.1 (e5b5564, release-4) and release 1.0.1 (cfbac53,
release-3) are signed off too. Releases 1.0.1 to 1.3 were built by the flow
on the frozen RTL and three ECO stages on its database. Release 1.4 replaces
that chain with a new layout, and the chain's scripts stay in the tree (see
`Use`).

The block is **not signed off in its aspect ratio**, which the sign-off
command does not measure. The outline is 1.46:1, not near 2:1, because the
weight-store banks must stand upright (row `aspect` in `signoff/pending`,
design review R1). In scan_shift the command's timer leaves the 27 BIST
registers behind `u_mbist_gate` without a clock (row `scan_shift_bist_clock`,
a fault of the timer, tried again with signoff 1.6d), and `make
scan-shift-timing` stands in with hold +15.77 ps at FF on them in run
release-8.

What each release changes, the hand-off views and the other open items are
in `doc/releases.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and Python 3. `.ci/run` checks that they are there.

The design is flat, one level, so no flat-timing script across a hierarchy is
needed.

## Use

    make ci              # the test command (23 minutes for commit 9e7cb94 on a clean clone with
                         # an empty HOME, 20 steps passed): model tests, reset check on the frozen
                         # and on ECO 3's RTL, flow to placement of ECO 3's RTL and its checks,
                         # scan shift, SLVT share, signoff --early, signoff --only
                         # lock,design,bench,coverage,mutants in ECO 3's
                         # configuration (its patched RTL and testbench), and the
                         # lock of every earlier configuration
    make eco3-source     # the frozen RTL and testbench with ECO 1's, ECO 2's and ECO 3's
                         # patches (build/eco3/src)
    make eco3-place-detail # synthesis, floorplan and placement of ECO 3's RTL (build/eco3/flow)
    make eco3-final      # the same flow on to the clock tree, routing, up to three ECO rounds and GDS
    make eco3            # the spare cells on that routed database, to GDS (release 1.4)
    make eco3-scripts    # the own scripts on release 1.4's database, the reach check among them
    make eco3-bench-old  # ECO 3's defect tests on release 1.3's RTL, where each must fail
    make eco3-picture    # runs/layout_units.png from release 1.4's final DEF
    make signoff         # the whole sign-off of release 1.4: the flow, the spares, the views,
                         # signoff run and the own scripts
    make check-floorplan # the floorplan check on a placed database (FLOW_WORK=build/eco3/flow
                         # for release 1.4's)
    make handoff         # the die top's views (after a sign-off run and virus-activity)
    make handoff-check   # every mode's models against the block, and the abstract check (about 14 minutes)
    make handoff-check-test # the model check on two damaged views, which must fail
    make handoff-sdc-check # hand-off SDCs against sign-off's constraints (about 35 minutes)
    make keepout-detours # paths round the keep-out twice on release 1.4's database, with
                         # setup at SS and hold at FF
    make scan-shift-timing # shift timing of release 1.4's BIST registers, which sign-off
                         # leaves without a clock (about 3 minutes; part of make signoff)
    make virus-activity  # power-virus activity of the final netlist (about 35 minutes)
    make ir-maps         # drop maps of both rails from the last sign-off run
    make cases           # regenerate the test cases from the model

Releases 1.0.1 to 1.3 were built from the frozen RTL by `make final` and
three ECO stages on its database (`make eco1`, `make spares`, `make eco2`,
with their checks `eco1-scripts`, `spares-scripts`, `eco2-scripts`,
`eco2-bench-old` and the pictures). Their scripts and patches stay in the
tree but are no longer part of `make signoff` or CI. They were last run, and
pass, at commit ec10f00 (run release-6); check that commit out to run them.

`make handoff` writes the die top's views into `build/handoff/`, and the
abstract and the six models are committed in `views/` (`make
handoff-update`). `build/` holds every result and is never committed.
