# fpr_engine budgets and margins

source /opt/signoff/sdc.tcl

# Set clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks [list $core_clock $axil_clock]]
set_clock_uncertainty -hold 0.05 [get_clocks [list $core_clock $axil_clock]]

# Both clocks are distributed outside the block, and the integration notes bound their port-to-port skew at 100 ps.
# Add that skew to every path between them, in both directions.
foreach {launch capture} [list $core_clock $axil_clock $axil_clock $core_clock] {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.36
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}

# Set on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Find the mean clock arrivals
set core_outside [at_mean_arrival $core_clock]
set axil_outside [at_mean_arrival $axil_clock]

# AFE
set afe_inputs [get_ports {afe_valid afe_sample[*]}]
set afe_outputs [get_ports {afe_convert afe_samples[*]}]
set_input_delay {*}$core_outside -max 3.5 $afe_inputs
set_input_delay {*}$core_outside -min 0.0 $afe_inputs
set_output_delay {*}$core_outside -max 3.5 $afe_outputs
set_output_delay {*}$core_outside -min 0.0 $afe_outputs

# Gate driver
set gate_outputs [get_ports {gate_start gate_shift gate_group_en[*] gate_settle_ext}]
set_output_delay {*}$core_outside -max 3.9 $gate_outputs
set_output_delay {*}$core_outside -min 0.0 $gate_outputs

# Map stream
set map_inputs [get_ports {s_map_tvalid s_map_tdata[*] s_map_tlast s_map_tuser}]
set map_outputs [get_ports s_map_tready]
set_input_delay {*}$core_outside -max 4.7 $map_inputs
set_input_delay {*}$core_outside -min 0.0 $map_inputs
set_output_delay {*}$core_outside -max 4.7 $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# Image stream
set image_inputs [get_ports m_img_tready]
set image_outputs [get_ports {m_img_tvalid m_img_tdata[*] m_img_tlast m_img_tuser}]
set_input_delay {*}$core_outside -max 4.7 $image_inputs
set_input_delay {*}$core_outside -min 0.0 $image_inputs
set_output_delay {*}$core_outside -max 4.7 $image_outputs
set_output_delay {*}$core_outside -min 0.0 $image_outputs

# AXI4-Lite and interrupt
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$axil_outside -max 7.8 $control_inputs
set_input_delay {*}$axil_outside -min 0.0 $control_inputs
set_output_delay {*}$axil_outside -max 7.8 $control_outputs
set_output_delay {*}$axil_outside -min 0.0 $control_outputs

# Scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axil_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[7]}]

# Both resets are asserted asynchronously and released through a synchronizer, so each is bounded to one period of its
# clock and has no hold check. In shift mode the same bound covers the bypass to every register.
#
# In functional mode each port reaches only its own synchronizer's asynchronous pins. The control reset's synchronized
# net then reaches core_clk logic only at the first stage of the sequencer's two-stage core_clk synchronizer
# (control_sync): its assertion, which arrives through the synchronizer's asynchronous clear, is not timed there, and its
# release is timed as an axil_clk to core_clk path. The registers that the core reads are cleared by a register of the
# control domain that samples the synchronizer's output, so that clear is timed like any other register-to-register
# path, recovery and removal included.
set_max_delay -ignore_clock_latency [get_property [get_clocks $core_clock] period] -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [get_property [get_clocks $axil_clock] period] -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
