# Sign-off configuration of raiatea_npu; the specification's limits are in the included file.
include = "signoff/raiatea_npu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/raiatea_npu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/raiatea_npu/base/6_final.odb"
gds = "build/flow/results/asap7/raiatea_npu/base/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/raiatea_npu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/raiatea_npu_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/raiatea_npu_mbist.sdc"]

# Kit SRAMs. Their views are run-time copies without internal and leakage
# power (scripts/macro_views.py, design review R9), so that macro_mw alone
# gives the SRAM power; timing is the kit's. The regfile's shipped model has
# other ports than its LEF.
[[macro]]
name = "fakeram7_2048x39"
lib = { typical = "build/views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[power]
mode = "func"
workload = "test=power_virus"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement; the RTL only has the scan ports"
