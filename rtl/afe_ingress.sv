// AFE ingress

module afe_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AFE port
  input  logic        afe_valid,
  input  logic [47:0] afe_sample,

  // Line context and configuration
  input  logic        line_convert,
  input  logic        line_gate_off,
  input  logic [1:0]  line_samples_log2,
  input  logic [15:0] cfg_burst_timeout,
  input  logic [7:0]  cfg_afe_quiet,

  // Beat stream
  output logic        beat_valid,
  output logic [47:0] beat_sample,
  output logic [6:0]  beat_group,
  output logic        beat_first_sample,
  output logic        beat_last_sample,
  output logic        beat_fill,

  // Prefetch
  output logic        fetch_valid,
  output logic [6:0]  fetch_group,

  // Sequencer
  output logic        quiet_ok,
  output logic        drop_event,
  output logic        timeout_event
);

  logic        burst_open;
  logic        filling;
  logic [15:0] burst_timer;
  logic        timeout_now;
  logic [2:0]  sample_count;
  logic [6:0]  group_count;
  logic [2:0]  last_sample;
  logic        accept;
  logic        fill_emit;
  logic        advance;
  logic        group_closes;
  logic        beat_clk;
  logic        quiet_wait;
  logic [7:0]  quiet_count;
  logic [7:0]  quiet_count_next;
  logic [7:0]  fetch_count;
  logic [1:0]  outstanding;
  logic        group_leaves;
  logic        fetch_next;

  // Burst framing
  assign last_sample  = (3'd1 << line_samples_log2) - 3'd1;
  assign timeout_now  = burst_open && (burst_timer == cfg_burst_timeout);
  assign accept       = afe_valid && burst_open && !timeout_now && !quiet_wait;

  // A fill beat waits for its group's fetch, so that the map and baseline
  // queues hold its words by the pop cycle
  assign fill_emit    = filling && (fetch_count > {1'b0, group_count});
  assign group_closes = fill_emit || (sample_count == last_sample);
  assign advance      = accept || fill_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open    <= 1'b0;
      filling       <= 1'b0;
      burst_timer   <= 16'd0;
      sample_count  <= 3'd0;
      group_count   <= 7'd0;
      timeout_event <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      timeout_event <= timeout_now;
      drop_event    <= afe_valid && !accept;

      if (line_convert) begin
        burst_open   <= 1'b1;
        filling      <= 1'b0;
        burst_timer  <= 16'd0;
        sample_count <= 3'd0;
        group_count  <= 7'd0;
      end else begin
        if (burst_open) begin
          burst_timer <= burst_timer + 16'd1;
        end

        // Close the burst on its last beat or on the timeout
        if (timeout_now) begin
          burst_open <= 1'b0;
          filling    <= 1'b1;
        end else if (accept && group_count == 7'd127 && sample_count == last_sample) begin
          burst_open <= 1'b0;
        end

        // Fill the remaining groups after a timeout
        if (fill_emit && group_count == 7'd127) begin
          filling <= 1'b0;
        end

        if (advance) begin
          if (group_closes) begin
            sample_count <= 3'd0;
            group_count  <= group_count + 7'd1;
          end else begin
            sample_count <= sample_count + 3'd1;
          end
        end
      end
    end
  end

  // Stage 1 input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= advance;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sample       <= afe_sample & {48{accept}};
    beat_group        <= group_count;
    beat_first_sample <= (sample_count == 3'd0);
    beat_last_sample  <= group_closes;
    beat_fill         <= fill_emit;
  end

  // Quiet wait after a timeout and after reset
  assign quiet_count_next = afe_valid ? 8'd0 : quiet_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_wait  <= 1'b1;
      quiet_count <= 8'd0;
    end else if (timeout_now) begin
      quiet_wait  <= 1'b1;
      quiet_count <= 8'd0;
    end else if (quiet_wait) begin
      quiet_count <= quiet_count_next;
      if (quiet_count_next >= cfg_afe_quiet) begin
        quiet_wait <= 1'b0;
      end
    end
  end

  assign quiet_ok = !quiet_wait;

  // Prefetch, at most two groups ahead of the input register
  assign group_leaves = beat_valid && beat_last_sample;
  assign fetch_next   = !fetch_count[7] && (outstanding <= 2'(group_leaves) + 2'd1) && !(line_gate_off && fetch_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count  <= 8'd128;
      outstanding  <= 2'd0;
      fetch_valid  <= 1'b0;
      fetch_group  <= 7'd0;
    end else if (line_convert) begin
      fetch_count  <= 8'd1;
      outstanding  <= 2'd1;
      fetch_valid  <= 1'b1;
      fetch_group  <= 7'd0;
    end else begin
      fetch_valid <= fetch_next;
      outstanding <= outstanding + 2'(fetch_next) - 2'(group_leaves);
      if (fetch_next) begin
        fetch_count <= fetch_count + 8'd1;
        fetch_group <= fetch_count[6:0];
      end
    end
  end

endmodule
