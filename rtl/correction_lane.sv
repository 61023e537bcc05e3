// Correction lane

module correction_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [11:0] beat_sample,
  input  logic        beat_first_sample,
  input  logic        beat_last_sample,
  input  logic [1:0]  line_samples_log2,
  input  logic        line_gate_off,
  input  logic [15:0] map_entry,
  input  logic [15:0] baseline,
  output logic [17:0] difference,
  output logic [15:0] corrected
);

  localparam int PRODUCT_WIDTH = 24;
  localparam int PRODUCT_ROWS = 7;

  // Booth sign constant for five digits, plus 2^6 to round the Q1.7 product
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_BIAS =
    PRODUCT_WIDTH'(64 - (1 << 16) - (1 << 18) - (1 << 20) - (1 << 22) - (1 << 24));

  logic        sum_valid;
  logic        difference_valid;
  logic        product_valid;
  logic        sum_clk;
  logic        difference_clk;
  logic        product_clk;
  logic        corrected_clk;
  logic [14:0] sum;
  logic [14:0] scaled;
  logic [7:0]  dark;
  logic [7:0]  gain;
  logic [17:0] difference_next;
  logic [15:0] x;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [16:0] rounded;
  logic [6:0]  unused_fraction;

  // Track the group through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid & beat_last_sample;
      difference_valid <= sum_valid & ~line_gate_off;
      product_valid <= difference_valid;
    end
  end

  // Accumulate the samples of a column
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (beat_first_sample) begin
      sum <= 15'(beat_sample);
    end else begin
      sum <= sum + 15'(beat_sample);
    end
  end

  // Scale to 1/8 LSB and remove dark and baseline
  assign scaled = sum << (2'd3 - line_samples_log2);
  assign dark = line_gate_off ? 8'd0 : map_entry[7:0];
  assign difference_next = 18'(scaled) - 18'({dark, 3'b000}) - {{2{baseline[15]}}, baseline};

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= difference_next;
    gain <= map_entry[15:8];
  end

  // Saturate x and compress the gain partial products
  always_comb begin
    if (difference[17] && !(difference[16] && difference[15])) begin
      x = 16'h8000;
    end else if (!difference[17] && (difference[16] || difference[15])) begin
      x = 16'h7fff;
    end else begin
      x = difference[15:0];
    end
  end

  booth_partial_products #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (10),
    .RESULT_WIDTH       (PRODUCT_WIDTH),
    .NEGATE             (1'b0)
  ) u_gain_rows (
    .multiplicand (x),
    .multiplier   ({2'b00, gain}),
    .rows         (product_rows[5:0])
  );

  assign product_rows[6] = PRODUCT_BIAS;

  carry_save_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_gain_tree (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // Add, drop the seven fraction bits and saturate y
  assign {rounded, unused_fraction} = product_sum + product_carry;

  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (rounded[16] && !rounded[15]) begin
      corrected <= 16'h8000;
    end else if (!rounded[16] && rounded[15]) begin
      corrected <= 16'h7fff;
    end else begin
      corrected <= rounded[15:0];
    end
  end

endmodule
