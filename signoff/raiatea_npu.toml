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

# Test ports and the data ports in scan shift: budgets of the specification's
# port section (40% of the port clock's period outside the block). Scan chain 7
# runs on ring_clk.
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pix_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "wld_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
