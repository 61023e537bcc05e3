# Quirpon-FPR readout engine: sign-off settings of both databases

# The control clock is the core clock divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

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
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer; the control reset reaches core_clk logic only through the sequencer's two-stage core_clk synchronizer, and the registers that the core reads clear at an axil_clk edge after it"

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

# Supply feed points
#
# The chip joins the block at both ends of every TopMetal1 supply strap, at the edges of the block.
[power]
sources.VDD = [
  ["TopMetal1", 2085.28, 710.50],
  ["TopMetal1", 2085.28, 1400.60],
  ["TopMetal1", 2009.68, 710.50],
  ["TopMetal1", 2009.68, 1400.60],
  ["TopMetal1", 1934.08, 710.50],
  ["TopMetal1", 1934.08, 1400.60],
  ["TopMetal1", 1858.48, 710.50],
  ["TopMetal1", 1858.48, 1400.60],
  ["TopMetal1", 1782.88, 710.50],
  ["TopMetal1", 1782.88, 1400.60],
  ["TopMetal1", 1707.28, 710.50],
  ["TopMetal1", 1707.28, 1400.60],
  ["TopMetal1", 1631.68, 710.50],
  ["TopMetal1", 1631.68, 1400.60],
  ["TopMetal1", 1556.08, 710.50],
  ["TopMetal1", 1556.08, 1400.60],
  ["TopMetal1", 1480.48, 710.50],
  ["TopMetal1", 1480.48, 1400.60],
  ["TopMetal1", 1404.88, 710.50],
  ["TopMetal1", 1404.88, 1400.60],
  ["TopMetal1", 1329.28, 710.50],
  ["TopMetal1", 1329.28, 1400.60],
  ["TopMetal1", 1253.68, 710.50],
  ["TopMetal1", 1253.68, 1400.60],
  ["TopMetal1", 1178.08, 710.50],
  ["TopMetal1", 1178.08, 1400.60],
  ["TopMetal1", 1102.48, 710.50],
  ["TopMetal1", 1102.48, 1400.60],
  ["TopMetal1", 1026.88, 13.12],
  ["TopMetal1", 1026.88, 1400.60],
  ["TopMetal1", 951.28, 13.12],
  ["TopMetal1", 951.28, 1400.60],
  ["TopMetal1", 875.68, 13.12],
  ["TopMetal1", 875.68, 1400.60],
  ["TopMetal1", 800.08, 13.12],
  ["TopMetal1", 800.08, 1400.60],
  ["TopMetal1", 724.48, 13.12],
  ["TopMetal1", 724.48, 1400.60],
  ["TopMetal1", 648.88, 13.12],
  ["TopMetal1", 648.88, 1400.60],
  ["TopMetal1", 573.28, 13.12],
  ["TopMetal1", 573.28, 1400.60],
  ["TopMetal1", 497.68, 13.12],
  ["TopMetal1", 497.68, 1400.60],
  ["TopMetal1", 422.08, 13.12],
  ["TopMetal1", 422.08, 1400.60],
  ["TopMetal1", 346.48, 13.12],
  ["TopMetal1", 346.48, 1400.60],
  ["TopMetal1", 270.88, 13.12],
  ["TopMetal1", 270.88, 1400.60],
  ["TopMetal1", 195.28, 13.12],
  ["TopMetal1", 195.28, 1400.60],
  ["TopMetal1", 119.68, 13.12],
  ["TopMetal1", 119.68, 1400.60],
  ["TopMetal1", 44.08, 13.12],
  ["TopMetal1", 44.08, 1400.60],
]
sources.VSS = [
  ["TopMetal1", 2096.78, 1244.99],
  ["TopMetal1", 2096.78, 1401.01],
  ["TopMetal1", 2096.78, 1033.31],
  ["TopMetal1", 2096.78, 1196.89],
  ["TopMetal1", 2071.28, 710.50],
  ["TopMetal1", 2071.28, 1400.60],
  ["TopMetal1", 1995.68, 710.50],
  ["TopMetal1", 1995.68, 1400.60],
  ["TopMetal1", 1920.08, 710.50],
  ["TopMetal1", 1920.08, 1400.60],
  ["TopMetal1", 1844.48, 710.50],
  ["TopMetal1", 1844.48, 1400.60],
  ["TopMetal1", 1768.88, 710.50],
  ["TopMetal1", 1768.88, 1400.60],
  ["TopMetal1", 1693.28, 710.50],
  ["TopMetal1", 1693.28, 1400.60],
  ["TopMetal1", 1617.68, 710.50],
  ["TopMetal1", 1617.68, 1400.60],
  ["TopMetal1", 1542.08, 710.50],
  ["TopMetal1", 1542.08, 1400.60],
  ["TopMetal1", 1466.48, 710.50],
  ["TopMetal1", 1466.48, 1400.60],
  ["TopMetal1", 1390.88, 710.50],
  ["TopMetal1", 1390.88, 1400.60],
  ["TopMetal1", 1315.28, 710.50],
  ["TopMetal1", 1315.28, 1401.01],
  ["TopMetal1", 1239.68, 710.50],
  ["TopMetal1", 1239.68, 1401.01],
  ["TopMetal1", 1164.08, 710.50],
  ["TopMetal1", 1164.08, 1401.01],
  ["TopMetal1", 1088.48, 710.50],
  ["TopMetal1", 1088.48, 1401.01],
  ["TopMetal1", 1012.88, 12.71],
  ["TopMetal1", 1012.88, 1401.01],
  ["TopMetal1", 937.28, 12.71],
  ["TopMetal1", 937.28, 1401.01],
  ["TopMetal1", 861.68, 12.71],
  ["TopMetal1", 861.68, 1401.01],
  ["TopMetal1", 786.08, 12.71],
  ["TopMetal1", 786.08, 1401.01],
  ["TopMetal1", 710.48, 12.71],
  ["TopMetal1", 710.48, 1401.01],
  ["TopMetal1", 634.88, 13.12],
  ["TopMetal1", 634.88, 1400.60],
  ["TopMetal1", 559.28, 13.12],
  ["TopMetal1", 559.28, 1400.60],
  ["TopMetal1", 483.68, 13.12],
  ["TopMetal1", 483.68, 1400.60],
  ["TopMetal1", 408.08, 13.12],
  ["TopMetal1", 408.08, 1400.60],
  ["TopMetal1", 332.48, 13.12],
  ["TopMetal1", 332.48, 1400.60],
  ["TopMetal1", 256.88, 13.12],
  ["TopMetal1", 256.88, 1400.60],
  ["TopMetal1", 181.28, 13.12],
  ["TopMetal1", 181.28, 1400.60],
  ["TopMetal1", 105.68, 13.12],
  ["TopMetal1", 105.68, 1400.60],
  ["TopMetal1", 30.08, 12.71],
  ["TopMetal1", 30.08, 1400.60],
]

# Saturations that no input reaches
[[coverage.exclude]]
module = "correction_lane"
text = ["end else if (!difference[17] && (difference[16] || difference[15])) begin"]
reason = "A is at most 32,760 and the dark offset and both baselines are never negative, so x never exceeds 32,767"

[[coverage.exclude]]
module = "leakage_estimator"
text = ["if (updated[18] && !(updated[17] && updated[16] && updated[15])) begin", "end else if (!updated[18] && (updated[17] || updated[16] || updated[15])) begin"]
reason = "a refined baseline lies between its source and L, both within 0 to 32,760, so it never saturates"

# Responses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"
