# Sign-off configuration of release 1.2: spare-cell clusters added to release
# 1.1's final database by flow/spares.tcl. The function is ECO 1's, so the
# synthesized netlist is the patched RTL's.
include = ["signoff/raiatea_npu_spares.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/spares/6_final.odb"
gds = "build/flow/results/asap7/raiatea_npu/spares/6_final.gds"

# Against release 1.1's final database. Only the spare cells are new, and
# only their tie nets are routed on M7 and below.
[frozen]
start = "build/flow/results/asap7/raiatea_npu/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are the change"

# Size of the change, from the plan before the first run: 105 clusters of
# 13 cells, no start cell moved, and the 105 tie nets with up to three
# neighbours each that the router may take up again
[[goal]]
figure = "cells_added"
max = 1365

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 420

# The views for the die top come from ECO 2's database from release 1.3, so
# the [[rebuilt]] check moved to signoff/raiatea_npu_eco2.toml.
