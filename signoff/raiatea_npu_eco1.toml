# Sign-off configuration of ECO 1 (release 1.1): a BIST run clears
# STATUS.LOADED. The edit is made on release 1.0.1's final database by
# flow/eco1.tcl, and the synthesized netlist is the patched RTL's.
include = ["signoff/raiatea_npu_eco1.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/eco1/6_final.odb"
gds = "build/flow/results/asap7/raiatea_npu/eco1/6_final.gds"

# Against release 1.0.1's final database. The netlist changes by design, and
# M7 and below carry the rerouted nets; the supply layers above do not.
[frozen]
start = "build/flow/results/asap7/raiatea_npu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# Size of the edit, from run eco1-trial: the ten cells of flow/eco1.tcl,
# no start cell moved, and the 21 nets whose pins changed with the
# neighbours that the router took up again (52 in all)
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# views/ holds release 1.2's abstract and models, built from the database
# with spare cells, so the comparison of views moved to
# signoff/raiatea_npu_spares.toml. Release 1.1's own views are built by
# make handoff-views HANDOFF_RESULTS=build/flow/results/asap7/raiatea_npu/eco1.
