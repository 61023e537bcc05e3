// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = rows_after(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two per full-adder row, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_input
      assign level_rows = rows;
    end else begin : gen_reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = gen_level[level - 1].level_rows[3 * group];
        assign second = gen_level[level - 1].level_rows[3 * group + 1];
        assign third = gen_level[level - 1].level_rows[3 * group + 2];
        assign level_rows[2 * group] = first ^ second ^ third;
        assign level_rows[2 * group + 1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                          | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                          | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_pass
        assign level_rows[2 * GROUPS + rest] = gen_level[level - 1].level_rows[3 * GROUPS + rest];
      end
    end
  end

  // Take the last two rows
  assign sum = gen_level[LEVELS].level_rows[0];

  if (rows_at(LEVELS) > 1) begin : gen_carry
    assign carry = gen_level[LEVELS].level_rows[1];
  end else begin : gen_no_carry
    assign carry = '0;
  end

endmodule
