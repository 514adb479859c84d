# Sign-off configuration of release 1.4: ECO 2's RTL with ECO 3's patches
# (mbist_mode alone no longer takes the SRAMs, and one pixel queue a bank),
# laid out by a new run of the flow (make eco3-final), with the spare cells
# added to its routed database as in release 1.2 (make eco3).
include = ["signoff/raiatea_npu_eco3.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "eco/eco3_design.json"
patience = 4

[files]
synth = "build/eco3/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/eco3/flow/results/asap7/raiatea_npu/spares/6_final.odb"
gds = "build/eco3/flow/results/asap7/raiatea_npu/spares/6_final.gds"

# Against the run's own routed database before the spare stage: only the
# spare cells and their tie nets are new
[frozen]
start = "build/eco3/flow/results/asap7/raiatea_npu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are the change"

# The spare plan of the specification's "Spare cells", which the stage prints
# before its edit. On release 1.2's database it gave 105 clusters of 13
# cells, the first bound here; on release 1.4's routed database (run
# release-7) it gave 106 clusters, 1,378 cells, so the bound follows the plan.
# At most three neighbours are rerouted for each tie net.
[[goal]]
figure = "cells_added"
max = 1378

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 424

# Abstract and timing models of every mode for the die top, committed in
# views/ and built again by make handoff-views from this database. The
# abstract is the one that releases 1.1 to 1.3 handed off.
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
