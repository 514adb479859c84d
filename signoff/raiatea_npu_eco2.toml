# Sign-off configuration of ECO 2 (release 1.3): CNT_CLR acts once, WDROP
# clears at the ring node and CONFIG[7:4] reads the metal revision. The
# change is made on release 1.2's final database by flow/eco2.tcl, in wiring
# alone, and the synthesized netlist is ECO 2's RTL.
include = ["signoff/raiatea_npu_eco2.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "eco/eco2_design.json"
patience = 4

# The stage checks equivalence on its edited database before routing, and
# once more against ECO 1's netlist, where it must fail
[vars]
synth = "build/eco2/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/eco2/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/results/asap7/raiatea_npu/eco2/6_final.gds"

# Against release 1.2's final database: every cell, its place and the fill
# stay, and only nets on M7 and below change
[frozen]
start = "build/flow/results/asap7/raiatea_npu/spares/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# From the plan (make eco2-plan) before the first run: 19 spare cells in
# three clusters and 41 nets whose pins change, which alone are routed
[[goal]]
figure = "nets_rerouted"
max = 41

# The views for the die top come from release 1.4's database, so the
# [[rebuilt]] check moved to signoff/raiatea_npu_eco3.toml.
