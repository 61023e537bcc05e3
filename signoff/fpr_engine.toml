# Quirpon-FPR readout engine sign-off

include = "signoff/fpr_engine.limits.toml"
design = "design.json"

# The control clock is the core clock divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpr_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpr_engine.shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

# Scan ports, whose budgets the specification leaves to the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports while shifting at 25 MHz
[[timing.port]]
name = ["afe_*", "gate_*", "s_map_*", "m_img_*", "s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
