# fpr_engine scan shift mode

# Create shift clocks
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_axil_clk -period 40.0 [get_ports axil_clk]

# Shift mode holds the scan enable and the test mode high, so every chain shifts and no reset comes from a synchronizer
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Apply budgets and margins
set core_clock scan_clk
set axil_clock scan_axil_clk
source constraints/fpr_engine.common.sdc
