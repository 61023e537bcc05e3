# fpr_engine implementation constraints

# Start from the functional mode
source constraints/fpr_engine.func.sdc

# Release the scan enable so that placement and repair see the shift paths with their hold checks. Sign-off times
# shift mode on its own, with the scan enable held high.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$axil_outside -max 2.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axil_outside -min 0.0 -add_delay [get_ports scan_en]
