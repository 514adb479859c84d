# Sign-off configuration of raiatea_npu; the specification's limits are in the included file.
include = ["signoff/raiatea_npu.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/base/6_final.odb"
gds = "build/flow/results/asap7/raiatea_npu/base/6_final.gds"

# Abstract and timing models for the die top, committed in views/ and built
# again by make handoff from the closed database
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
