// Leakage estimator

module leakage_estimator #(
  parameter int FILTER_TAPS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      beat_valid,
  input  logic [6:0]                beat_group,
  input  logic                      beat_last_sample,
  input  logic                      beat_fill,
  input  logic                      fetch_valid,
  input  logic [6:0]                fetch_group,
  input  logic                      line_convert,
  input  logic                      line_gate_off,
  input  logic                      frame_start,
  input  logic                      load_weights,
  input  logic [FILTER_TAPS*10-1:0] weight_init,
  input  logic [3:0]                cfg_mu,
  input  logic [3:0]                cfg_base_shift,
  input  logic [15:0]               cfg_ref_threshold,
  input  logic                      cfg_adapt_en,
  input  logic                      cfg_ext_en,
  output logic [63:0]               lane_baseline,
  input  logic [71:0]               lane_difference,
  input  logic [63:0]               lane_corrected,
  output logic                      pixel_valid,
  output logic [47:0]               pixel_data,
  output logic [6:0]                pixel_group,
  output logic                      line_done,
  output logic                      decision_valid,
  output logic                      decision_extend,
  output logic                      clear_busy,
  output logic                      baseline_ready,
  output logic                      copy_select,
  output logic [FILTER_TAPS*10-1:0] weights
);

  localparam int HISTORY = FILTER_TAPS + 4;
  localparam int COUNT_WIDTH = 3;

  // Group pipeline, edges 2 to 7
  logic [7:2]      stage_valid;
  logic [7:2][6:0] stage_group;
  logic [7:2]      stage_fill;
  logic            line_fill;
  logic            image_line;
  logic            last_group;

  assign image_line = ~line_gate_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], beat_valid & beat_last_sample};
    end
  end

  always_ff @(posedge clk) begin
    stage_group <= {stage_group[6:2], beat_group};
    stage_fill <= {stage_fill[6:2], beat_fill};
  end

  assign last_group = stage_valid[7] & (stage_group[7] == 7'd127);

  // Note a fill beat anywhere in the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fill <= 1'b0;
    end else if (line_convert) begin
      line_fill <= 1'b0;
    end else if (stage_valid[2] && stage_fill[2]) begin
      line_fill <= 1'b1;
    end
  end

  // Copy selection and swap
  logic swap_pending;
  logic first_after_swap;
  logic source_applied;
  logic read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_select <= 1'b0;
      baseline_ready <= 1'b0;
      swap_pending <= 1'b0;
      first_after_swap <= 1'b0;
      source_applied <= 1'b1;
    end else begin
      if (line_convert) begin
        source_applied <= image_line | first_after_swap;
      end
      if (line_convert && line_gate_off) begin
        first_after_swap <= 1'b0;
      end
      if (last_group && line_gate_off && !line_fill) begin
        swap_pending <= 1'b1;
      end
      if (frame_start && swap_pending) begin
        copy_select <= ~copy_select;
        baseline_ready <= 1'b1;
        swap_pending <= 1'b0;
        first_after_swap <= 1'b1;
      end
    end
  end

  assign read_half = source_applied ? copy_select : ~copy_select;

  // Clear both copies after reset
  logic [6:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_count <= '0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Refine on gate-off lines, rounded step at edge 4
  logic        source_clk;
  logic        refine_clk;
  logic        refine_load;
  logic        refine_pending;
  logic        refine_write;
  logic [6:0]  refine_group;
  logic [3:0][15:0] source_baseline;
  logic [3:0][15:0] refine_source;
  logic [3:0][17:0] refine_step;
  logic [3:0][17:0] refine_step_next;
  logic [3:0][15:0] refine_data;

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (stage_valid[2] & line_gate_off),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_baseline <= lane_baseline;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_refine
    logic signed [17:0] difference;
    logic signed [17:0] rounding;
    logic signed [18:0] updated;

    assign difference = lane_difference[18 * lane +: 18];
    assign rounding = (cfg_base_shift == 4'd0) ? 18'sd0 : 18'sd1 <<< (cfg_base_shift - 4'd1);
    assign refine_step_next[lane] = (difference + rounding) >>> cfg_base_shift;

    // Add and saturate in the write cycle, in front of the macro inputs
    assign updated = 19'(signed'(refine_source[lane])) + 19'(signed'(refine_step[lane]));

    always_comb begin
      if (updated[18] && !(updated[17] && updated[16] && updated[15])) begin
        refine_data[lane] = 16'h8000;
      end else if (!updated[18] && (updated[17] || updated[16] || updated[15])) begin
        refine_data[lane] = 16'h7fff;
      end else begin
        refine_data[lane] = updated[15:0];
      end
    end
  end

  assign refine_load = stage_valid[3] & line_gate_off & ~stage_fill[3];

  clock_gate u_refine_gate (
    .clk         (clk),
    .enable      (refine_load),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  always_ff @(posedge refine_clk) begin
    refine_step <= refine_step_next;
    refine_source <= source_baseline;
    refine_group <= stage_group[3];
  end

  // Write in a cycle without a fetch. Fetches on gate-off lines are at least
  // two cycles apart, so a write waits one cycle at most.
  assign refine_write = refine_pending & ~fetch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_pending <= 1'b0;
    end else begin
      refine_pending <= refine_load | (refine_pending & ~refine_write);
    end
  end

  // Baseline macros
  logic        port_read;
  logic        port_write;
  logic [6:0]  port_group;
  logic [31:0] port_mask;
  logic [3:0][31:0] port_data;
  logic [3:0][31:0] read_data;

  assign port_read = fetch_valid & ~clear_busy;
  assign port_write = clear_busy | refine_write;
  assign port_group = clear_busy ? clear_count : refine_write ? refine_group : fetch_group;
  assign port_mask = clear_busy ? 32'hffff_ffff : copy_select ? 32'h0000_ffff : 32'hffff_0000;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_port_data
    assign port_data[lane] = clear_busy ? 32'd0 : {2{refine_data[lane]}};
  end

  sram_2p_256x32 u_ram_0 (
    .clk          (clk),
    .a_read       (port_read),
    .a_write      (port_write),
    .a_address    ({port_group, 1'b0}),
    .a_write_data (port_data[0]),
    .a_write_mask (port_mask),
    .a_read_data  (read_data[0]),
    .b_read       (port_read),
    .b_write      (port_write),
    .b_address    ({port_group, 1'b1}),
    .b_write_data (port_data[1]),
    .b_write_mask (port_mask),
    .b_read_data  (read_data[1])
  );

  sram_2p_256x32 u_ram_1 (
    .clk          (clk),
    .a_read       (port_read),
    .a_write      (port_write),
    .a_address    ({port_group, 1'b0}),
    .a_write_data (port_data[2]),
    .a_write_mask (port_mask),
    .a_read_data  (read_data[2]),
    .b_read       (port_read),
    .b_write      (port_write),
    .b_address    ({port_group, 1'b1}),
    .b_write_data (port_data[3]),
    .b_write_mask (port_mask),
    .b_read_data  (read_data[3])
  );

  // Prefetch queue, written straight from the macro outputs
  logic       push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  wire  [3:0][63:0] queue;
  logic [63:0] read_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      push <= port_read;
      if (line_convert) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (stage_valid[2]) begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_read_half
    assign read_entry[16 * lane +: 16] = read_half ? read_data[lane][31:16] : read_data[lane][15:0];
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_queue
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_entry;
    end

    assign queue[entry] = entry_data;
  end

  assign lane_baseline = queue[read_pointer];

  // Column history, y of the columns left of the group at edge 5
  logic        history_clk;
  logic        history_shift;
  logic [HISTORY-1:0][15:0] history;
  logic [HISTORY-1:0][15:0] history_next;
  logic [3:0][15:0] corrected;
  logic        filter_step;

  assign corrected = lane_corrected;
  assign filter_step = stage_valid[5] & image_line;

  // Clear at line start, so that columns left of column 0 read as zero. The
  // adaptation shifts the history after the line ends and is done long before
  // the next line start, which follows the settle time.
  always_comb begin
    if (line_convert) begin
      history_next = '0;
    end else if (history_shift) begin
      history_next = {16'd0, history[HISTORY-1:1]};
    end else begin
      history_next = {history[HISTORY-5:0], corrected[0], corrected[1], corrected[2], corrected[3]};
    end
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (line_convert | filter_step | history_shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= history_next;
  end

  // Filter, edge 6
  logic copy_load;
  logic [3:0][27:0] filter_sum;
  logic [3:0][27:0] filter_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= line_convert;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_filter
    logic [FILTER_TAPS*16-1:0] taps;

    for (genvar tap = 1; tap <= FILTER_TAPS; tap++) begin : gen_tap
      if (lane >= tap) begin : gen_same_group
        assign taps[16 * (tap - 1) +: 16] = corrected[lane - tap];
      end else begin : gen_history
        assign taps[16 * (tap - 1) +: 16] = history[tap - lane - 1];
      end
    end

    leakage_filter #(
      .FILTER_TAPS (FILTER_TAPS)
    ) u_filter (
      .clk            (clk),
      .scan_en        (scan_en),
      .load           (copy_load),
      .master_weights (weights),
      .step           (filter_step),
      .corrected      (corrected[lane]),
      .taps           (taps),
      .sum            (filter_sum[lane]),
      .carry          (filter_carry[lane])
    );
  end

  // Corrected value o, edge 7
  logic output_clk;
  logic [3:0][15:0] outcome;
  logic [3:0][15:0] outcome_next;
  logic [3:0]       outcome_negative;
  logic [3:0]       outcome_zero;
  logic [3:0]       negative_next;
  logic [3:0]       zero_next;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_outcome
    logic [17:0] total;
    logic [9:0]  unused_fraction;

    assign {total, unused_fraction} = filter_sum[lane] + filter_carry[lane];

    always_comb begin
      if (total[17] && !(total[16] && total[15])) begin
        outcome_next[lane] = 16'h8000;
      end else if (!total[17] && (total[16] || total[15])) begin
        outcome_next[lane] = 16'h7fff;
      end else begin
        outcome_next[lane] = total[15:0];
      end
    end

    assign negative_next[lane] = outcome_next[lane][15];
    assign zero_next[lane] = outcome_next[lane] == 16'd0;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[6] & image_line),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    outcome <= outcome_next;
    outcome_negative <= negative_next;
    outcome_zero <= zero_next;
  end

  // Pixels, edge 8
  logic pixel_clk;
  logic [3:0][11:0] pixel_next;
  logic [3:0] over_threshold;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_pixel
    logic [13:0] offset;
    logic [2:0]  unused_fraction;
    logic [16:0] magnitude;

    assign {offset, unused_fraction} = {outcome[lane][15], outcome[lane]} + 17'd4;

    always_comb begin
      if (stage_fill[7] || offset[13]) begin
        pixel_next[lane] = 12'd0;
      end else if (offset[12]) begin
        pixel_next[lane] = 12'hfff;
      end else begin
        pixel_next[lane] = offset[11:0];
      end
    end

    assign magnitude = outcome[lane][15] ? 17'd0 - {1'b1, outcome[lane]} : {1'b0, outcome[lane]};
    assign over_threshold[lane] = magnitude > {1'b0, cfg_ref_threshold};
  end

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (stage_valid[7] & image_line),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= pixel_next;
    pixel_group <= stage_group[7];
  end

  // Line end and reference decision, edge 8
  logic decision;

  assign decision = last_group & image_line & ~line_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      line_done <= 1'b0;
      decision_valid <= 1'b0;
      decision_extend <= 1'b0;
    end else begin
      pixel_valid <= stage_valid[7] & image_line;
      line_done <= last_group;
      decision_valid <= decision;
      decision_extend <= decision & cfg_ext_en & baseline_ready & (|over_threshold);
    end
  end

  // Weight adaptation, one tap a cycle after the line's last group
  logic                   adapt_start;
  logic                   adapt_active;
  logic [COUNT_WIDTH-1:0] adapt_count;
  logic                   sum_valid;
  logic [COUNT_WIDTH-1:0] sum_index;
  logic                   update_valid;
  logic [COUNT_WIDTH-1:0] update_index;
  logic signed [18:0]     update_sum;
  logic signed [18:0]     update_sum_next;
  logic signed [18:0]     update_rounding;
  logic signed [18:0]     update_step;

  assign adapt_start = decision & cfg_adapt_en & baseline_ready;
  assign history_shift = adapt_start | adapt_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_active <= 1'b0;
      adapt_count <= '0;
      sum_valid <= 1'b0;
      sum_index <= '0;
      update_valid <= 1'b0;
      update_index <= '0;
    end else begin
      sum_valid <= history_shift;
      update_valid <= sum_valid;
      update_index <= sum_index;
      if (adapt_start) begin
        adapt_active <= FILTER_TAPS > 1;
        adapt_count <= COUNT_WIDTH'(1);
        sum_index <= '0;
      end else if (adapt_active) begin
        adapt_count <= adapt_count + COUNT_WIDTH'(1);
        sum_index <= adapt_count;
        if (adapt_count == COUNT_WIDTH'(FILTER_TAPS - 1)) begin
          adapt_active <= 1'b0;
        end
      end
    end
  end

  // Sum sign(e_j) y(508 + j - k), with y(507 + j) in history column 4 - j at the first step
  logic [4:0][18:0] update_rows;
  logic [18:0]      update_sum_row;
  logic [18:0]      update_carry_row;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_update_term
    logic [18:0] term;

    assign term = 19'(signed'(history[4 - lane]));
    assign update_rows[lane] = outcome_zero[lane] ? 19'd0 : outcome_negative[lane] ? ~term : term;
  end

  // Complete the negated terms with one per negative e_j
  assign update_rows[4] = 19'(outcome_negative[0]) + 19'(outcome_negative[1])
                        + 19'(outcome_negative[2]) + 19'(outcome_negative[3]);

  carry_save_tree #(
    .ROWS  (5),
    .WIDTH (19)
  ) u_update_tree (
    .rows  (update_rows),
    .sum   (update_sum_row),
    .carry (update_carry_row)
  );

  assign update_sum_next = update_sum_row + update_carry_row;

  // Round by MU
  assign update_rounding = (cfg_mu == 4'd0) ? 19'sd0 : 19'sd1 <<< (cfg_mu - 4'd1);

  always_ff @(posedge clk) begin
    update_sum <= update_sum_next;
    update_step <= (update_sum + update_rounding) >>> cfg_mu;
  end

  // Add and saturate the selected weight
  logic signed [9:0]  update_weight;
  logic signed [19:0] update_total;
  logic [9:0]         update_result;

  assign update_weight = weights[10 * update_index +: 10];
  assign update_total = 20'(update_step) + 20'(update_weight);

  always_comb begin
    if (update_total[19] && !(&update_total[18:9])) begin
      update_result = 10'h200;
    end else if (!update_total[19] && (|update_total[18:9])) begin
      update_result = 10'h1ff;
    end else begin
      update_result = update_total[9:0];
    end
  end

  // Master weights
  logic                      weight_load;
  wire  [FILTER_TAPS*10-1:0] weight_bus;

  assign weight_load = line_convert & load_weights;

  for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : gen_weight
    logic       weight_clk;
    logic [9:0] weight;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_load | (update_valid && update_index == COUNT_WIDTH'(tap))),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
      end else if (weight_load) begin
        weight <= weight_init[10 * tap +: 10];
      end else begin
        weight <= update_result;
      end
    end

    assign weight_bus[10 * tap +: 10] = weight;
  end

  assign weights = weight_bus;

endmodule
