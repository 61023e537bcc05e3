// Column filter of one lane

module leakage_filter #(
  parameter int FILTER_TAPS = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic [FILTER_TAPS*10-1:0] master_weights,
  input  logic                      step,
  input  logic [15:0]               corrected,
  input  logic [FILTER_TAPS*16-1:0] taps,
  output logic [27:0]               sum,
  output logic [27:0]               carry
);

  localparam int WIDTH = 28;
  localparam int TAP_ROWS = 6;
  localparam int ROWS = FILTER_TAPS * TAP_ROWS + 2;

  // The tree forms 1024 y - (w_1 y(c-1) + ... + w_T y(c-T)) + 511, so that
  // bits 27:10 of its sum are y - round(f, 10) without a second adder.
  localparam logic [WIDTH-1:0] TAP_BIAS =
    WIDTH'(-(1 << 16) - (1 << 18) - (1 << 20) - (1 << 22) - (1 << 24));
  localparam logic [WIDTH-1:0] FILTER_BIAS = WIDTH'(FILTER_TAPS * TAP_BIAS + 511);

  logic                      weight_clk;
  logic                      sum_clk;
  logic [FILTER_TAPS*10-1:0] weights;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]          sum_next;
  logic [WIDTH-1:0]          carry_next;

  // Keep a local copy of the weights
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= master_weights;
  end

  // Form the negated tap products
  for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : gen_tap
    booth_partial_products #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (10),
      .RESULT_WIDTH       (WIDTH),
      .NEGATE             (1'b1)
    ) u_rows (
      .multiplicand (taps[16 * tap +: 16]),
      .multiplier   (weights[10 * tap +: 10]),
      .rows         (rows[TAP_ROWS * tap +: TAP_ROWS])
    );
  end

  assign rows[ROWS-2] = {{2{corrected[15]}}, corrected, 10'd0};
  assign rows[ROWS-1] = FILTER_BIAS;

  // Compress all taps to two rows
  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum_next),
    .carry (carry_next)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

endmodule
