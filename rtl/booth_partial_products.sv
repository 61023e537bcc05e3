// Radix-4 Booth partial products

module booth_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 10,
  parameter int RESULT_WIDTH       = 28,
  parameter bit NEGATE             = 1'b0,
  localparam int DIGITS            = MULTIPLIER_WIDTH / 2
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]    multiplier,
  output logic [DIGITS:0][RESULT_WIDTH-1:0] rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [MULTIPLIER_WIDTH:0] extended;
  logic [DIGITS-1:0]         negative;

  assign extended = {multiplier, 1'b0};

  // Each row holds its sign bit inverted. The caller adds the matching
  // constant, minus the sum of 2^(MULTIPLICAND_WIDTH + 2j), once for all rows.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]           bits;
    logic                 one;
    logic                 two;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] value;
    logic [RESULT_WIDTH-1:0] placed;

    assign bits = extended[2 * digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative[digit] = bits[2] ^ NEGATE;

    // Select 0, A or 2A, then complement for a negative digit
    always_comb begin
      magnitude = '0;
      if (one) begin
        magnitude = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
      end
      if (two) begin
        magnitude = {multiplicand, 1'b0};
      end
    end

    assign value = negative[digit] ? ~magnitude : magnitude;
    assign placed = RESULT_WIDTH'({~value[ROW_WIDTH-1], value[ROW_WIDTH-2:0]});
    assign rows[digit] = placed << (2 * digit);
  end

  // Add one at the weight of every negative digit
  logic [2*DIGITS-1:0] increments;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_increment
    assign increments[2 * digit] = negative[digit];
    assign increments[2 * digit + 1] = 1'b0;
  end

  assign rows[DIGITS] = RESULT_WIDTH'(increments);

endmodule
