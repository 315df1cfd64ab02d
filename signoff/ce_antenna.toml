include = "signoff/ce_antenna.limits.toml"
design = "designs/ce_antenna.json"

[files]
synth = "build/ce_antenna/results/1_2_yosys.v"
odb = "build/ce_antenna/results/6_final.odb"
gds = "build/ce_antenna/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's coefficient tables, which the partition's bench instantiates
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ce_antenna.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_antenna.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ce_antenna.capture.sdc"]

# partition budgets: every port is registered inside and beside the pin at the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# test modes bypass the reset synchronizer, so the raw reset reaches the flops
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer for scan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset, released through the partition's own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
