// Fingerprint panel readout engine

module fpr_engine #(
  parameter int FILTER_TAPS = 3
) (
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  // AFE
  input  logic        afe_valid,
  input  logic [47:0] afe_sample,
  output logic        afe_convert,
  output logic [1:0]  afe_samples,

  // Gate driver
  output logic        gate_start,
  output logic        gate_shift,
  output logic [3:0]  gate_group_en,
  output logic        gate_settle_ext,

  // Map stream
  input  logic        s_map_tvalid,
  output logic        s_map_tready,
  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tlast,
  input  logic        s_map_tuser,

  // Image stream
  output logic        m_img_tvalid,
  input  logic        m_img_tready,
  output logic [47:0] m_img_tdata,
  output logic        m_img_tlast,
  output logic        m_img_tuser,

  // Control
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq
);

  logic                      core_reset_n;

  // The sequencer follows the control reset through a core_clk synchronizer,
  // and the register file clears the registers that the core reads only
  // after the reset has passed it
  // verilator lint_off SYNCASYNCNET
  logic                      axil_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic                      control_run;

  // Register file outputs
  logic                      reg_adapt_en;
  logic                      reg_ext_en;
  logic [1:0]                reg_group_log2;
  logic [1:0]                reg_samples_log2;
  logic [1:0]                reg_off_samples_log2;
  logic [9:0]                reg_gate_off_interval;
  logic [15:0]               reg_settle_cycles;
  logic [15:0]               reg_ext_cycles;
  logic [15:0]               reg_burst_timeout;
  logic [7:0]                reg_afe_quiet;
  logic [3:0]                reg_mu;
  logic [3:0]                reg_base_shift;
  logic [15:0]               reg_ref_threshold;
  logic [FILTER_TAPS*10-1:0] weight_init;
  logic [3:0]                command_toggle;

  // Status
  logic [3:0]                status;
  logic [15:0]               frame_count;
  logic [9:0]                line_number;
  logic [15:0]               drop_count;
  logic [15:0]               timeout_count;
  logic [15:0]               ext_count;
  logic [15:0]               map_error_count;
  logic [15:0]               frame_abort_count;
  logic [4:0]                irq_events;

  // Line context and configuration copy
  logic                      line_convert;
  logic                      line_gate_off;
  logic [1:0]                line_samples_log2;
  logic                      line_first_row;
  logic                      frame_start;
  logic                      load_weights;
  logic                      cfg_adapt_en;
  logic                      cfg_ext_en;
  logic [3:0]                cfg_mu;
  logic [3:0]                cfg_base_shift;
  logic [15:0]               cfg_ref_threshold;
  logic [15:0]               cfg_burst_timeout;
  logic [7:0]                cfg_afe_quiet;

  // Beat stream and prefetch
  logic                      beat_valid;
  logic [47:0]               beat_sample;
  logic [6:0]                beat_group;
  logic                      beat_first_sample;
  logic                      beat_last_sample;
  logic                      beat_fill;
  logic                      fetch_valid;
  logic [6:0]                fetch_group;
  logic                      quiet_ok;
  logic                      drop_event;
  logic                      timeout_event;

  // Map cache
  logic [63:0]               map_entry;
  logic                      map_row_ready;
  logic                      map_row_first;
  logic                      map_error_event;
  logic                      map_release;

  // Datapath
  logic [63:0]               lane_baseline;
  logic [71:0]               lane_difference;
  logic [63:0]               lane_corrected;
  logic                      pixel_valid;
  logic [47:0]               pixel_data;
  logic [6:0]                pixel_group;
  logic                      line_done;
  logic                      decision_valid;
  logic                      decision_extend;
  logic                      clear_busy;
  logic                      baseline_ready;
  logic                      copy_select;
  logic [FILTER_TAPS*10-1:0] weights;
  logic                      slot_free;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axil_reset_n)
  );

  register_file #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_register_file (
    .axil_clk              (axil_clk),
    .axil_rst_n            (axil_reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .control_run           (control_run),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .irq                   (irq),
    .cfg_adapt_en          (reg_adapt_en),
    .cfg_ext_en            (reg_ext_en),
    .cfg_group_log2        (reg_group_log2),
    .cfg_samples_log2      (reg_samples_log2),
    .cfg_off_samples_log2  (reg_off_samples_log2),
    .cfg_gate_off_interval (reg_gate_off_interval),
    .cfg_settle_cycles     (reg_settle_cycles),
    .cfg_ext_cycles        (reg_ext_cycles),
    .cfg_burst_timeout     (reg_burst_timeout),
    .cfg_afe_quiet         (reg_afe_quiet),
    .cfg_mu                (reg_mu),
    .cfg_base_shift        (reg_base_shift),
    .cfg_ref_threshold     (reg_ref_threshold),
    .weight_init           (weight_init),
    .command_toggle        (command_toggle),
    .status                (status),
    .frame_count           (frame_count),
    .line_number           (line_number),
    .drop_count            (drop_count),
    .timeout_count         (timeout_count),
    .ext_count             (ext_count),
    .map_error_count       (map_error_count),
    .frame_abort_count     (frame_abort_count),
    .weights               (weights),
    .irq_events            (irq_events)
  );

  scan_sequencer u_sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .axil_rst_n            (axil_reset_n),
    .scan_en               (scan_en),
    .control_run           (control_run),
    .reg_adapt_en          (reg_adapt_en),
    .reg_ext_en            (reg_ext_en),
    .reg_group_log2        (reg_group_log2),
    .reg_samples_log2      (reg_samples_log2),
    .reg_off_samples_log2  (reg_off_samples_log2),
    .reg_gate_off_interval (reg_gate_off_interval),
    .reg_settle_cycles     (reg_settle_cycles),
    .reg_ext_cycles        (reg_ext_cycles),
    .reg_burst_timeout     (reg_burst_timeout),
    .reg_afe_quiet         (reg_afe_quiet),
    .reg_mu                (reg_mu),
    .reg_base_shift        (reg_base_shift),
    .reg_ref_threshold     (reg_ref_threshold),
    .command_toggle        (command_toggle),
    .gate_start            (gate_start),
    .gate_shift            (gate_shift),
    .gate_group_en         (gate_group_en),
    .gate_settle_ext       (gate_settle_ext),
    .afe_convert           (afe_convert),
    .afe_samples           (afe_samples),
    .line_convert          (line_convert),
    .line_gate_off         (line_gate_off),
    .line_samples_log2     (line_samples_log2),
    .line_first_row        (line_first_row),
    .frame_start           (frame_start),
    .load_weights          (load_weights),
    .cfg_adapt_en          (cfg_adapt_en),
    .cfg_ext_en            (cfg_ext_en),
    .cfg_mu                (cfg_mu),
    .cfg_base_shift        (cfg_base_shift),
    .cfg_ref_threshold     (cfg_ref_threshold),
    .cfg_burst_timeout     (cfg_burst_timeout),
    .cfg_afe_quiet         (cfg_afe_quiet),
    .quiet_ok              (quiet_ok),
    .drop_event            (drop_event),
    .timeout_event         (timeout_event),
    .map_row_ready         (map_row_ready),
    .map_row_first         (map_row_first),
    .map_error_event       (map_error_event),
    .map_release           (map_release),
    .slot_free             (slot_free),
    .line_done             (line_done),
    .decision_valid        (decision_valid),
    .decision_extend       (decision_extend),
    .clear_busy            (clear_busy),
    .baseline_ready        (baseline_ready),
    .copy_select           (copy_select),
    .status                (status),
    .frame_count           (frame_count),
    .line_number           (line_number),
    .drop_count            (drop_count),
    .timeout_count         (timeout_count),
    .ext_count             (ext_count),
    .map_error_count       (map_error_count),
    .frame_abort_count     (frame_abort_count),
    .irq_events            (irq_events)
  );

  afe_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .afe_valid         (afe_valid),
    .afe_sample        (afe_sample),
    .line_convert      (line_convert),
    .line_gate_off     (line_gate_off),
    .line_samples_log2 (line_samples_log2),
    .cfg_burst_timeout (cfg_burst_timeout),
    .cfg_afe_quiet     (cfg_afe_quiet),
    .beat_valid        (beat_valid),
    .beat_sample       (beat_sample),
    .beat_group        (beat_group),
    .beat_first_sample (beat_first_sample),
    .beat_last_sample  (beat_last_sample),
    .beat_fill         (beat_fill),
    .fetch_valid       (fetch_valid),
    .fetch_group       (fetch_group),
    .quiet_ok          (quiet_ok),
    .drop_event        (drop_event),
    .timeout_event     (timeout_event)
  );

  map_cache u_map_cache (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .s_map_tvalid     (s_map_tvalid),
    .s_map_tready     (s_map_tready),
    .s_map_tdata      (s_map_tdata),
    .s_map_tlast      (s_map_tlast),
    .s_map_tuser      (s_map_tuser),
    .line_convert     (line_convert),
    .line_gate_off    (line_gate_off),
    .fetch_valid      (fetch_valid),
    .fetch_group      (fetch_group),
    .beat_valid       (beat_valid),
    .beat_last_sample (beat_last_sample),
    .map_entry        (map_entry),
    .map_row_ready    (map_row_ready),
    .map_row_first    (map_row_first),
    .map_error_event  (map_error_event),
    .map_release      (map_release)
  );

  // Correction lanes, lane i on columns 4b + i
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    correction_lane u_lane (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .beat_valid        (beat_valid),
      .beat_sample       (beat_sample[12*lane +: 12]),
      .beat_first_sample (beat_first_sample),
      .beat_last_sample  (beat_last_sample),
      .line_samples_log2 (line_samples_log2),
      .line_gate_off     (line_gate_off),
      .map_entry         (map_entry[16*lane +: 16]),
      .baseline          (lane_baseline[16*lane +: 16]),
      .difference        (lane_difference[18*lane +: 18]),
      .corrected         (lane_corrected[16*lane +: 16])
    );
  end

  leakage_estimator #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_leakage (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_group        (beat_group),
    .beat_last_sample  (beat_last_sample),
    .beat_fill         (beat_fill),
    .fetch_valid       (fetch_valid),
    .fetch_group       (fetch_group),
    .line_convert      (line_convert),
    .line_gate_off     (line_gate_off),
    .frame_start       (frame_start),
    .load_weights      (load_weights),
    .weight_init       (weight_init),
    .cfg_mu            (cfg_mu),
    .cfg_base_shift    (cfg_base_shift),
    .cfg_ref_threshold (cfg_ref_threshold),
    .cfg_adapt_en      (cfg_adapt_en),
    .cfg_ext_en        (cfg_ext_en),
    .lane_baseline     (lane_baseline),
    .lane_difference   (lane_difference),
    .lane_corrected    (lane_corrected),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_group       (pixel_group),
    .line_done         (line_done),
    .decision_valid    (decision_valid),
    .decision_extend   (decision_extend),
    .clear_busy        (clear_busy),
    .baseline_ready    (baseline_ready),
    .copy_select       (copy_select),
    .weights           (weights)
  );

  line_assembler u_line_assembler (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .line_convert      (line_convert),
    .line_gate_off     (line_gate_off),
    .line_first_row    (line_first_row),
    .line_samples_log2 (line_samples_log2),
    .timeout_event     (timeout_event),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_group       (pixel_group),
    .m_img_tvalid      (m_img_tvalid),
    .m_img_tready      (m_img_tready),
    .m_img_tdata       (m_img_tdata),
    .m_img_tlast       (m_img_tlast),
    .m_img_tuser       (m_img_tuser),
    .slot_free         (slot_free)
  );

endmodule
