// Scan sequencer

module scan_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        scan_en,
  output logic        control_run,

  // Register file
  input  logic        reg_adapt_en,
  input  logic        reg_ext_en,
  input  logic [1:0]  reg_group_log2,
  input  logic [1:0]  reg_samples_log2,
  input  logic [1:0]  reg_off_samples_log2,
  input  logic [9:0]  reg_gate_off_interval,
  input  logic [15:0] reg_settle_cycles,
  input  logic [15:0] reg_ext_cycles,
  input  logic [15:0] reg_burst_timeout,
  input  logic [7:0]  reg_afe_quiet,
  input  logic [3:0]  reg_mu,
  input  logic [3:0]  reg_base_shift,
  input  logic [15:0] reg_ref_threshold,
  input  logic [3:0]  command_toggle,

  // Gate driver and AFE
  output logic        gate_start,
  output logic        gate_shift,
  output logic [3:0]  gate_group_en,
  output logic        gate_settle_ext,
  output logic        afe_convert,
  output logic [1:0]  afe_samples,

  // Line context
  output logic        line_convert,
  output logic        line_gate_off,
  output logic [1:0]  line_samples_log2,
  output logic        line_first_row,
  output logic        frame_start,
  output logic        load_weights,

  // Configuration copy
  output logic        cfg_adapt_en,
  output logic        cfg_ext_en,
  output logic [3:0]  cfg_mu,
  output logic [3:0]  cfg_base_shift,
  output logic [15:0] cfg_ref_threshold,
  output logic [15:0] cfg_burst_timeout,
  output logic [7:0]  cfg_afe_quiet,

  // Interlocks and events
  input  logic        quiet_ok,
  input  logic        drop_event,
  input  logic        timeout_event,
  input  logic        map_row_ready,
  input  logic        map_row_first,
  input  logic        map_error_event,
  output logic        map_release,
  input  logic        slot_free,
  input  logic        line_done,
  input  logic        decision_valid,
  input  logic        decision_extend,
  input  logic        clear_busy,
  input  logic        baseline_ready,
  input  logic        copy_select,

  // Status and counters
  output logic [3:0]  status,
  output logic [15:0] frame_count,
  output logic [9:0]  line_number,
  output logic [15:0] drop_count,
  output logic [15:0] timeout_count,
  output logic [15:0] ext_count,
  output logic [15:0] map_error_count,
  output logic [15:0] frame_abort_count,
  output logic [4:0]  irq_events
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    DISCARD,
    LINE_WAIT,
    STROBE,
    SETTLE,
    BURST,
    LINE_END,
    FLUSH
  } state_t;

  localparam int COMMAND_START = 0;
  localparam int COMMAND_STOP = 1;
  localparam int COMMAND_LOAD_WEIGHTS = 2;
  localparam int COMMAND_CLEAR_COUNTERS = 3;

  localparam int EVENT_FRAME_DONE = 0;
  localparam int EVENT_DROP = 1;
  localparam int EVENT_TIMEOUT = 2;
  localparam int EVENT_MAP_ERROR = 3;
  localparam int EVENT_EXTEND = 4;

  state_t      state;
  logic        copy_enable;
  logic        copy_clk;
  logic [1:0]  cfg_group_log2;
  logic [1:0]  cfg_samples_log2;
  logic [1:0]  cfg_off_samples_log2;
  logic [9:0]  cfg_gate_off_interval;
  logic [15:0] cfg_settle_cycles;
  logic [15:0] cfg_ext_cycles;
  logic [3:0]  command_copy;
  logic [3:0]  command_issue;
  logic        command_open;
  logic        control_sync;
  logic        run_request;
  logic        load_pending;
  logic        in_frame;
  logic        frame_aborted;
  logic [9:0]  line_index;
  logic [9:0]  last_line;
  logic [10:0] shift_count;
  logic [9:0]  strobe_count;
  logic        strobe_start;
  logic        strobes_done;
  logic [2:0]  group_size;
  logic [16:0] settle_count;
  logic [3:0]  line_rows;
  logic        line_is_image;
  logic        image_ready;
  logic        misplaced_row;
  logic [9:0]  lines_since_gate_off;
  logic        gate_off_pending;
  logic        extend_next;
  logic        decision_extend_q;
  logic        frame_done;
  logic        frame_abort;
  logic        row_discard;
  logic [4:0]  events;
  logic [4:0]  events_q;

  // Copy the toggles, issuing nothing while either side is in reset
  always_ff @(posedge clk) begin
    command_copy <= command_toggle;
  end

  // Open one cycle after the synchronizer releases, so that a write accepted
  // before the reset pin rose, which lands in that cycle, is dropped as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_open <= 1'b0;
    end else begin
      command_open <= 1'b1;
    end
  end

  // Follow the control reset through two stages, so that its assertion
  // reaches the core at a core_clk edge. The register file clears what the
  // core reads only after this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_sync <= 1'b0;
      control_run  <= 1'b0;
    end else begin
      control_sync <= axil_rst_n;
      control_run  <= control_sync;
    end
  end

  assign command_issue = (command_copy ^ command_toggle) & {4{command_open && control_run}};

  // Follow the registers while idle. A gate-off line left over from a frame
  // still runs from that frame's copy.
  assign copy_enable = (state == INIT) || ((state == IDLE || state == DISCARD) && !gate_off_pending);

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cfg_adapt_en          <= reg_adapt_en;
    cfg_ext_en            <= reg_ext_en;
    cfg_group_log2        <= (reg_group_log2 == 2'd3) ? 2'd2 : reg_group_log2;
    cfg_samples_log2      <= reg_samples_log2;
    cfg_off_samples_log2  <= (reg_off_samples_log2 == 2'd0) ? 2'd1 : reg_off_samples_log2;
    cfg_gate_off_interval <= reg_gate_off_interval;
    cfg_settle_cycles     <= (reg_settle_cycles < 16'd16) ? 16'd16 : reg_settle_cycles;
    cfg_ext_cycles        <= reg_ext_cycles;
    cfg_burst_timeout     <= (reg_burst_timeout < 16'd1024) ? 16'd1024 : reg_burst_timeout;
    cfg_afe_quiet         <= (reg_afe_quiet == 8'd0) ? 8'd1 : reg_afe_quiet;
    cfg_mu                <= reg_mu;
    cfg_base_shift        <= reg_base_shift;
    cfg_ref_threshold     <= reg_ref_threshold;
  end

  // Frame geometry
  assign group_size = 3'd1 << cfg_group_log2;
  assign last_line  = 10'(11'd768 >> cfg_group_log2) - 10'd1;

  always_comb begin
    case (cfg_group_log2)
      2'd0:    line_rows = 4'b0001 << line_index[1:0];
      2'd1:    line_rows = line_index[0] ? 4'b1100 : 4'b0011;
      default: line_rows = 4'b1111;
    endcase
  end

  // Line interlocks
  assign image_ready   = map_row_ready && slot_free && quiet_ok;
  assign misplaced_row = map_row_ready && map_row_first && (line_index != 10'd0);
  assign strobes_done  = (strobe_count == 10'd0) && !gate_shift;

  // Scan control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= INIT;
      run_request          <= 1'b0;
      load_pending         <= 1'b0;
      in_frame             <= 1'b0;
      frame_aborted        <= 1'b0;
      line_index           <= 10'd0;
      line_number          <= 10'd0;
      shift_count          <= 11'd0;
      strobe_count         <= 10'd768;
      strobe_start         <= 1'b0;
      settle_count         <= 17'd0;
      line_is_image        <= 1'b0;
      lines_since_gate_off <= 10'd0;
      gate_off_pending     <= 1'b0;
      gate_start           <= 1'b0;
      gate_shift           <= 1'b0;
      gate_group_en        <= 4'd0;
      afe_convert          <= 1'b0;
      afe_samples          <= 2'd0;
      line_gate_off        <= 1'b0;
      line_samples_log2    <= 2'd0;
      line_first_row       <= 1'b0;
      frame_start          <= 1'b0;
      load_weights         <= 1'b0;
      map_release          <= 1'b0;
    end else begin
      frame_start  <= 1'b0;
      afe_convert  <= 1'b0;
      load_weights <= 1'b0;
      map_release  <= 1'b0;

      // Apply commands
      if (command_issue[COMMAND_START]) begin
        run_request <= 1'b1;
      end
      if (command_issue[COMMAND_STOP] || !control_run) begin
        run_request <= 1'b0;
      end

      // Give strobes, each followed by a low cycle
      gate_shift <= 1'b0;
      gate_start <= 1'b0;
      if (strobe_count != 10'd0 && !gate_shift) begin
        gate_shift   <= 1'b1;
        gate_start   <= strobe_start;
        strobe_count <= strobe_count - 10'd1;
        shift_count  <= shift_count + 11'd1;
      end

      case (state)
        INIT: begin
          if (strobes_done && !clear_busy && quiet_ok) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (gate_off_pending) begin
            state <= LINE_WAIT;
          end else if (run_request && control_run && map_row_ready) begin
            if (map_row_first) begin
              in_frame    <= 1'b1;
              frame_start <= 1'b1;
              line_index  <= 10'd0;
              shift_count <= 11'd0;
              state       <= LINE_WAIT;
            end else begin
              map_release <= 1'b1;
              state       <= DISCARD;
            end
          end
        end

        // Wait one cycle for the released row to leave the map cache
        DISCARD: begin
          state <= IDLE;
        end

        LINE_WAIT: begin
          if (gate_off_pending) begin
            if (quiet_ok) begin
              gate_off_pending  <= 1'b0;
              line_first_row    <= 1'b0;
              line_is_image     <= 1'b0;
              line_gate_off     <= 1'b1;
              line_samples_log2 <= cfg_off_samples_log2;
              afe_samples       <= cfg_off_samples_log2;
              settle_count      <= 17'(cfg_settle_cycles);
              state             <= SETTLE;
            end
          end else if (misplaced_row) begin
            frame_aborted <= 1'b1;
            strobe_start  <= 1'b0;
            strobe_count  <= 10'(11'd768 + 11'(group_size) - shift_count);
            state         <= FLUSH;
          end else if (image_ready) begin
            line_is_image     <= 1'b1;
            line_gate_off     <= 1'b0;
            line_first_row    <= (line_index == 10'd0);
            line_samples_log2 <= cfg_samples_log2;
            afe_samples       <= cfg_samples_log2;
            line_number       <= line_index;
            strobe_count      <= 10'(group_size);
            strobe_start      <= (line_index == 10'd0);
            state             <= STROBE;
          end
        end

        STROBE: begin
          if (strobes_done) begin
            gate_group_en <= line_rows;
            settle_count  <= 17'(cfg_settle_cycles) + (extend_next ? 17'(cfg_ext_cycles) : 17'd0);
            state         <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 17'd1;
          if (settle_count == 17'd1) begin
            gate_group_en <= 4'd0;
            afe_convert   <= 1'b1;
            load_weights  <= load_pending;
            load_pending  <= 1'b0;
            state         <= BURST;
          end
        end

        BURST: begin
          if (line_done) begin
            map_release <= line_is_image;
            state       <= LINE_END;
          end
        end

        LINE_END: begin
          if (line_is_image) begin
            line_index <= line_index + 10'd1;

            // Count image lines towards the next gate-off line
            if (cfg_gate_off_interval == 10'd0) begin
              lines_since_gate_off <= 10'd0;
            end else if (lines_since_gate_off + 10'd1 >= cfg_gate_off_interval) begin
              lines_since_gate_off <= 10'd0;
              gate_off_pending     <= 1'b1;
            end else begin
              lines_since_gate_off <= lines_since_gate_off + 10'd1;
            end

            if (line_index == last_line) begin
              frame_aborted <= 1'b0;
              strobe_start  <= 1'b0;
              strobe_count  <= 10'(11'd768 + 11'(group_size) - shift_count);
              state         <= FLUSH;
            end else begin
              state <= LINE_WAIT;
            end
          end else if (in_frame) begin
            state <= LINE_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        FLUSH: begin
          if (strobes_done) begin
            in_frame <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // Keep a command that meets a line start for the next line
      if (command_issue[COMMAND_LOAD_WEIGHTS]) begin
        load_pending <= 1'b1;
      end
    end
  end

  assign line_convert = afe_convert;

  // Frame ends
  assign frame_done  = (state == FLUSH) && strobes_done && !frame_aborted;
  assign frame_abort = (state == LINE_WAIT) && !gate_off_pending && misplaced_row;
  assign row_discard = (state == IDLE) && !gate_off_pending && run_request && control_run && map_row_ready &&
                       !map_row_first;

  // Settle extension, decision at edge 9 and strobe at edge 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_extend_q <= 1'b0;
      gate_settle_ext   <= 1'b0;
      extend_next       <= 1'b0;
    end else begin
      decision_extend_q <= decision_valid && decision_extend;
      gate_settle_ext   <= decision_extend_q;
      if (decision_valid) begin
        extend_next <= decision_extend;
      end
    end
  end

  // Status
  assign status = {copy_select, baseline_ready, (state == INIT) && rst_n, run_request || in_frame};

  // Interrupt events, held two cycles for the control clock
  assign events[EVENT_FRAME_DONE] = frame_done;
  assign events[EVENT_DROP]       = drop_event;
  assign events[EVENT_TIMEOUT]    = timeout_event;
  assign events[EVENT_MAP_ERROR]  = map_error_event || row_discard || frame_abort;
  assign events[EVENT_EXTEND]     = decision_extend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q   <= 5'd0;
      irq_events <= 5'd0;
    end else begin
      events_q   <= events;
      irq_events <= events | events_q;
    end
  end

  // Event counters
  logic [5:0]  count_enable;
  logic [5:0]  count_clk;
  logic [1:0]  map_error_step;
  logic [15:0] map_error_sum;
  logic        clear_counters;

  assign map_error_step = 2'(map_error_event) + 2'(row_discard);
  assign map_error_sum  = map_error_count + 16'(map_error_step);

  // Clock the counters during reset too, so that they reset without an edge on it
  assign clear_counters = command_issue[COMMAND_CLEAR_COUNTERS] || !rst_n;

  assign count_enable[0] = frame_done || clear_counters;
  assign count_enable[1] = drop_event || clear_counters;
  assign count_enable[2] = timeout_event || clear_counters;
  assign count_enable[3] = decision_extend_q || clear_counters;
  assign count_enable[4] = (map_error_step != 2'd0) || clear_counters;
  assign count_enable[5] = frame_abort || clear_counters;

  for (genvar index = 0; index < 6; index++) begin : gen_count_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[index])
    );
  end

  always_ff @(posedge count_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      drop_count <= 16'd0;
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      timeout_count <= 16'd0;
    end else if (timeout_count != 16'hFFFF) begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      ext_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      ext_count <= 16'd0;
    end else if (ext_count != 16'hFFFF) begin
      ext_count <= ext_count + 16'd1;
    end
  end

  // Two map errors can meet, one from the stream and one from a frame start
  always_ff @(posedge count_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      map_error_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      map_error_count <= 16'd0;
    end else if (map_error_sum < map_error_count) begin
      map_error_count <= 16'hFFFF;
    end else begin
      map_error_count <= map_error_sum;
    end
  end

  always_ff @(posedge count_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      frame_abort_count <= 16'd0;
    end else if (command_issue[COMMAND_CLEAR_COUNTERS]) begin
      frame_abort_count <= 16'd0;
    end else if (frame_abort_count != 16'hFFFF) begin
      frame_abort_count <= frame_abort_count + 16'd1;
    end
  end

endmodule
