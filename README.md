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
tick for each pin on its edge (`make layout-units`). Release 1.2's spare-cell
clusters over the same units are in `runs/spares.png`. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
design review table is in `doc/design_review.rst`, the die top's
integration notes are in `doc/integration.rst`, and the release notes are in
`doc/releases.rst`.

## Targets and measured results

The figures below are the sign-off command's for release 1.3, from run
release-6: `make signoff` on a clean clone with an empty build folder
(release 1.0.1's, ECO 1's and the spare stages built first, then the clone
moved to commit 20f2a99), which applied ECO 2 to release 1.2's database and
ran `signoff run signoff/raiatea_npu_eco2.toml` in func, scan_shift and mbist
at SS, TT and FF, with `signoff run --record` and `--release` on the same
build (`runs/release-6.rst`), whose figures `runs/signoff.csv` holds. Release
1.2's figures are in `runs/release-5.rst`, release 1.1's in
`runs/release-4.rst` and release 1.0.1's in `runs/release-3.rst`, and earlier
runs in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 5% OCV | setup met: +25.6 ps at SS in func and mbist, +0.93 ns at SS in scan_shift | release-6 |
| Hold | met at every corner | +5.37 ps at FF, +13.3 ps at TT, +25.6 ps at SS, in every mode | release-6 |
| Port-register skew | within 5% of the period (55.6 ps) | func and mbist, core_clk: 30.2 ps at SS, 30.6 ps at TT, 30.6 ps at FF | release-6 |
| Clock slew | at most 60 ps at TT | 44.7 ps | release-6 |
| Slew | at most 0.32 ns | 0 pins over; worst 0.274 ns at SS, 0.246 ns at TT, 0.255 ns at FF | release-6 |
| Power-virus lane rate | at least 95% | 97.76% (19,200 steps in 19,639 cycles) | bench, power_virus |
| Sustained sparse network | fills at least 90% of the feature rows | 92.2% fill, lane rate 92.25% | bench, sparse_fill |
| Size | about 50,000 cells, LANES 3 to 5 nearest | 64,636 logic cells (sign-off's `logic_cells`: the synthesized netlist without buffers and ties) and 74,468 cells in all (`synth_cells`), both of ECO 2's synthesis at LANES = 3; 72,926 placed, with repair buffers, the clock tree and 1,365 spare cells | release-6 |
| Power | power virus on the final netlist | 47.49 mW (SRAMs 23.54 mW) | release-6 |
| Static IR drop | at most 3% at 1.25 x virus power | VDD 2.35%, VSS 2.16% (1.88% and 1.72% at virus power) | release-6 |
| Outline | near 2:1 at 54% over the core less the keep-out | **1.46:1** (244.674 x 167.40 um die, frozen); 54.2% over the core less the keep-out with the spares, 50.1% over the core | release-6 |
| Keep-out | no cell, wire, via or strap | empty, blocked on M1 to M9 | release-6 |
| Pins | pixels and weights west, results east, ring south | 213 signal pins on their edges | release-6 |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7 | release-6 |
| Bumps | 50 um pitch, none over the keep-out | offset (27.5, 33.7) um, 14 bumps, one position left out | release-6 |
| SLVT share | at most 28% of cells | 15.4% | release-6 |
| DRC, LVS, routing | clean | 0 markers beyond stock rules (the deck runs on 85 of the die's 425 windows, 15 of them in ECO 2's region), LVS clean, 0 router violations | release-6 |
| Spare cells | every logic cell within 25 um of a complete cluster, one in each control unit's region | release 1.2: 105 clusters of 13 cells, farthest logic cell 22.87 um from a whole cluster (release-5). Release 1.3, after ECO 2 took 19 cells: 102 complete clusters, **560 logic cells beyond 25 um** (farthest 41.74 um, the reach check's distance to the farthest cell of the nearest complete cluster) and **no complete cluster inside `u_ring`'s region**; the reach check lists them | release-6 |
| Coverage, mutants | 90% of lines and branches | 99.93% lines, 99.48% branches, 90% of mutants killed | release-6 |
| Sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS (the outline's aspect and the BIST clock in scan_shift listed in `signoff/pending`) | release-6 |

The bench figures come from `signoff run signoff/raiatea_npu_spares.toml` on ECO 1's patched RTL. The IR
figure at 1.25 x virus power is the measured drop scaled by 1.25 (`make
ir-maps`). Figures that rest on the SRAMs' typical-only views are estimates
(see the integration notes).

## Status

Release 1.3 is commit b2b9f4b, made by run release-6 (`runs/release-6.rst`)
on a clean clone with an empty build folder. It is ECO 2: `CNT_CLR` acts
once, `WDROP` clears at the ring node with the clear write and `CONFIG[7:4]`
reads the metal revision, made in metal alone on release 1.2's spare cells
(`make eco2`, `runs/eco2.rst`). It uses 19 spare cells, adds, removes,
resizes or moves no cell, and routes only the 41 changed nets, no clock net
among them. The other nets are held as regular nets with FIXED wires, which
the router never rips up, in a scratch copy cut to the change's region.
`make signoff` (at commit 20f2a99) gave SIGNOFF PASS in the three earlier
configurations, and in ECO 2's every check passed but `record`, since ECO 2
had no recorded figures yet. `signoff run signoff/raiatea_npu_eco2.toml
--record` then gave SIGNOFF PASS, and b2b9f4b adds its row to
`runs/signoff.csv`. `signoff run --release` on the same build gave SIGNOFF
PASS in all four configurations. The project's own scripts passed on all
four databases. The hand-off views, virus activity and IR maps come from
ECO 2's database, and `make handoff-check` and `make handoff-sdc-check`
passed on its views. ECO 2 used cells of cluster 009, the only complete
cluster inside `u_ring`'s region, so after it 560 logic cells lie beyond
25 um of a complete cluster, which the reach check lists.

Release 1.2 is commit c4bea2a, made by run release-5 (`runs/release-5.rst`).
It is release 1.1's block with 105 clusters of spare cells (1,365 cells), so
that a later fix can be made in metal alone. `make signoff` gave SIGNOFF PASS
in release 1.2's, release 1.1's and release 1.0.1's configurations, and
`signoff run --release` gave SIGNOFF PASS on all three.

Release 1.1 is commit e5b5564, made by run release-4 from a clean checkout
with an empty build folder (`runs/release-4.rst`). It is release 1.0.1's
block with ECO 1, in which a BIST run clears `STATUS.LOADED`.

Release 1.0.1 is commit cfbac53, run release-3 (`runs/release-3.rst`).

The block is **not signed off in its aspect ratio**, which the sign-off
command does not measure. The outline is 1.46:1, not near 2:1, because the
weight-store banks must stand upright (row `aspect` in `signoff/pending`,
design review R1). In scan_shift the command's timer leaves the 28 BIST
registers behind `u_mbist_gate` without a clock (row `scan_shift_bist_clock`,
a fault of the timer), and `make scan-shift-timing` stands in with hold
+17.19 ps at FF on release-5. Neither row stopped or excused anything in
release-5's runs.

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

    make ci              # the test command (17.5 minutes for commit 6e6b921 on a clean clone with
                         # an empty HOME, 19 steps passed): model tests, reset check on the frozen
                         # and on ECO 2's RTL, flow to placement and its checks,
                         # scan shift, SLVT share, signoff --early, signoff --only
                         # lock,design,bench,coverage,mutants in ECO 2's
                         # configuration (its patched RTL and testbench), and the
                         # lock of every earlier configuration
    make place-detail    # synthesis, floorplan, placement (build/flow)
    make check-floorplan # the floorplan check on the placed database
    make final           # clock tree, routing, one ECO round, GDS (about 3 hours);
                         # ECO_ROUNDS=N for up to N rounds
    make eco-source      # the frozen RTL and testbench with ECO 1's patches (build/eco/src)
    make eco1            # ECO 1 on release 1.0.1's final database, to GDS (about 30 minutes)
    make eco1-paths      # worst paths through ECO 1's cells, func and mbist, SS and FF
    make eco1-scripts    # the own scripts on ECO 1's database
    make spares-plan     # the spare-cell sites and figures, no edit
    make spares          # the spare cells on ECO 1's final database, to GDS (about 25 minutes)
    make spares-scripts  # the own scripts on that database, the reach check among them
    make spares-reach    # distance from every logic cell to the farthest cell of its
                         # nearest complete spare cluster (SPARES_REACH_DB=... for another database)
    make spares-reach-test # the reach check on five damaged databases, which must fail
    make spares-picture  # runs/spares.png from the final DEF
    make eco2-source     # ECO 1's and ECO 2's patches on the frozen RTL and testbench (build/eco2/src)
    make eco2-plan       # ECO 2's mapping onto the spare cells, no edit
    make eco2            # ECO 2 in metal on release 1.2's final database, to GDS (about 15 minutes),
                         # with equivalence before routing (must pass, and fail against ECO 1)
    make eco2-scripts    # the own scripts on ECO 2's database
    make eco2-bench-old  # ECO 2's new bench runs on release 1.2's RTL, where each must fail
    make eco2-picture    # runs/eco2.png from ECO 2's final DEF
    make signoff         # the whole sign-off: 1.0.1's flow to GDS, ECO 1, the spares, ECO 2,
                         # views, the four configurations, own scripts on each database
    make handoff         # the die top's views (after a sign-off run and virus-activity)
    make handoff-check   # every mode's models against the block, and the abstract check (about 14 minutes)
    make handoff-check-test # the model check on two damaged views, which must fail
    make handoff-sdc-check # hand-off SDCs against sign-off's constraints (about 35 minutes)
    make keepout-detours # paths round the keep-out twice, with setup at SS and hold at FF
    make scan-shift-timing # shift timing of the BIST registers that sign-off leaves
                         # without a clock (about 3 minutes; part of make)
    make virus-activity  # power-virus activity of the final netlist (about 35 minutes)
    make ir-maps         # drop maps of both rails from the last sign-off run
    make cases           # regenerate the test cases from the model

`make handoff` writes the die top's views into `build/handoff/`, and the
abstract and the six models are committed in `views/` (`make
handoff-update`). `build/` holds every result and is never committed.
