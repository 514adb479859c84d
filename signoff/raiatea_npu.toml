# Sign-off configuration of raiatea_npu; the specification's limits are in the included file.
include = ["signoff/raiatea_npu.limits.toml", "signoff/raiatea_npu_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/base/6_final.odb"
gds = "build/flow/results/asap7/raiatea_npu/base/6_final.gds"

# views/ holds release 1.2's abstract and models, built from the database
# with spare cells, so the comparison of views moved to
# signoff/raiatea_npu_spares.toml.
# Release 1.0.1's own views are built by make handoff-views
# HANDOFF_RESULTS=build/flow/results/asap7/raiatea_npu/base.
