# fpr_engine functional mode

# Create clocks
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name axil_clk -period 17.36 [get_ports axil_clk]

# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Apply budgets and margins
set core_clock core_clk
set axil_clock axil_clk
source constraints/fpr_engine.common.sdc
