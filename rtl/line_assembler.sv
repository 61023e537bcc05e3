// Line assembler

module line_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Line context
  input  logic        line_convert,
  input  logic        line_gate_off,
  input  logic        line_first_row,
  input  logic [1:0]  line_samples_log2,
  input  logic        timeout_event,

  // Pixels
  input  logic        pixel_valid,
  input  logic [47:0] pixel_data,
  input  logic [6:0]  pixel_group,

  // Image stream
  output logic        m_img_tvalid,
  input  logic        m_img_tready,
  output logic [47:0] m_img_tdata,
  output logic        m_img_tlast,
  output logic        m_img_tuser,

  // Sequencer
  output logic        slot_free
);

  logic        allocate;
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [3:0]  slots_used;
  logic [7:0]  write_count;
  logic [7:0]  slot_first;
  logic [7:0]  slot_timeout;
  logic        write_wins;
  logic        hold_valid;
  logic [6:0]  hold_group;
  logic [47:0] hold_data;
  logic        hold_clk;
  logic        hold_load;
  logic        pixel_clash;
  logic        pixel_write;
  logic [1:0]  written;
  logic [6:0]  read_beat;
  logic [2:0]  fifo_reserved;
  logic        read_wanted;
  logic        read_go;
  logic        read_last;
  logic        read_user;
  logic [3:0]  macro_write;
  logic [3:0]  macro_read;
  logic [7:0]  macro_address [4];
  logic [47:0] macro_write_data [4];
  logic [47:0] macro_read_data [4];
  logic [3:0]  read_q;
  logic [3:0]  read_register_clk;
  logic [47:0] read_register [4];
  logic [1:0]  read_macro_q;
  logic [1:0]  read_macro_q2;
  logic        read_valid_q;
  logic        read_valid_q2;
  logic        read_last_q;
  logic        read_last_q2;
  logic        read_user_q;
  logic        read_user_q2;
  logic [49:0] fifo [4];
  logic [3:0]  fifo_load;
  logic [3:0]  fifo_clk;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        output_clk;

  // Allocate a slot at each image line's conversion
  assign allocate = line_convert && !line_gate_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= 3'd7;
      slot_first   <= 8'd0;
      slot_timeout <= 8'd0;
    end else begin
      if (allocate) begin
        write_slot                      <= write_slot + 3'd1;
        slot_first[write_slot + 3'd1]   <= line_first_row;
        slot_timeout[write_slot + 3'd1] <= 1'b0;
      end else if (timeout_event && !line_gate_off) begin
        slot_timeout[write_slot] <= 1'b1;
      end
    end
  end

  // Write pixels, holding one word on a clash that the read wins
  assign write_wins  = (line_samples_log2 == 2'd0);
  assign pixel_clash = pixel_valid && read_wanted && (read_beat[1:0] == pixel_group[1:0]);
  assign hold_load   = pixel_clash && !write_wins;
  assign pixel_write = pixel_valid && !hold_load;
  assign read_go     = read_wanted && !(pixel_clash && write_wins) && !(hold_valid && read_beat[1:0] == hold_group[1:0]);
  assign written     = 2'(hold_valid) + 2'(pixel_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      write_count <= 8'd0;
    end else begin
      hold_valid <= hold_load;
      if (allocate) begin
        write_count <= 8'd0;
      end else begin
        write_count <= write_count + 8'(written);
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_group <= pixel_group;
    hold_data  <= pixel_data;
  end

  // Read the oldest row, up to the last beat written
  assign read_wanted = (slots_used != 4'd0)
                    && (read_slot != write_slot || {1'b0, read_beat} < write_count)
                    && (fifo_reserved != 3'd4);
  assign read_last   = (read_beat == 7'd127);
  assign read_user   = (read_beat == 7'd0 && slot_first[read_slot]) || (read_last && slot_timeout[read_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 3'd0;
      read_beat  <= 7'd0;
      slots_used <= 4'd0;
    end else begin
      if (read_go) begin
        read_beat <= read_beat + 7'd1;
        if (read_last) begin
          read_slot <= read_slot + 3'd1;
        end
      end
      slots_used <= slots_used + 4'(allocate) - 4'(read_go && read_last);
    end
  end

  assign slot_free = (slots_used != 4'd8);

  // Macro ports, beat b in macro b mod 4
  for (genvar macro = 0; macro < 4; macro++) begin : gen_macro
    always_comb begin
      macro_read[macro]       = read_go && (read_beat[1:0] == 2'(macro));
      macro_write[macro]      = 1'b0;
      macro_address[macro]    = {read_slot, read_beat[6:2]};
      macro_write_data[macro] = pixel_data;
      if (hold_valid && hold_group[1:0] == 2'(macro)) begin
        macro_write[macro]      = 1'b1;
        macro_address[macro]    = {write_slot, hold_group[6:2]};
        macro_write_data[macro] = hold_data;
      end else if (pixel_write && pixel_group[1:0] == 2'(macro)) begin
        macro_write[macro]      = 1'b1;
        macro_address[macro]    = {write_slot, pixel_group[6:2]};
      end
    end

    // Register the read word beside its macro
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_q[macro]),
      .test_enable (scan_en),
      .gated_clk   (read_register_clk[macro])
    );

    logic [47:0] word;

    always_ff @(posedge read_register_clk[macro]) begin
      word <= macro_read_data[macro];
    end

    assign read_register[macro] = word;
  end

  // Line buffer macros
  sram_1p_256x48 u_ram_0 (
    .clk        (clk),
    .write      (macro_write[0]),
    .read       (macro_read[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_1p_256x48 u_ram_1 (
    .clk        (clk),
    .write      (macro_write[1]),
    .read       (macro_read[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  sram_1p_256x48 u_ram_2 (
    .clk        (clk),
    .write      (macro_write[2]),
    .read       (macro_read[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  sram_1p_256x48 u_ram_3 (
    .clk        (clk),
    .write      (macro_write[3]),
    .read       (macro_read[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  // Track reads to the output queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q        <= 4'd0;
      read_valid_q  <= 1'b0;
      read_valid_q2 <= 1'b0;
    end else begin
      read_q        <= macro_read;
      read_valid_q  <= read_go;
      read_valid_q2 <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q  <= read_beat[1:0];
    read_last_q   <= read_last;
    read_user_q   <= read_user;
    read_macro_q2 <= read_macro_q;
    read_last_q2  <= read_last_q;
    read_user_q2  <= read_user_q;
  end

  // Output queue, reserved at the read so that it never overflows
  assign fifo_pop = (fifo_count != 3'd0) && (!m_img_tvalid || m_img_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reserved <= 3'd0;
      fifo_count    <= 3'd0;
      fifo_write    <= 2'd0;
      fifo_read     <= 2'd0;
    end else begin
      fifo_reserved <= fifo_reserved + 3'(read_go) - 3'(fifo_pop);
      fifo_count    <= fifo_count + 3'(read_valid_q2) - 3'(fifo_pop);
      if (read_valid_q2) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_fifo
    assign fifo_load[entry] = read_valid_q2 && (fifo_write == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[entry])
    );

    logic [49:0] word;

    always_ff @(posedge fifo_clk[entry]) begin
      word <= {read_user_q2, read_last_q2, read_register[read_macro_q2]};
    end

    assign fifo[entry] = word;
  end

  // Stream output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_img_tvalid <= 1'b0;
    end else if (fifo_pop) begin
      m_img_tvalid <= 1'b1;
    end else if (m_img_tready) begin
      m_img_tvalid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Reset the row flags, which a receiver may read without TVALID
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_img_tuser <= 1'b0;
      m_img_tlast <= 1'b0;
    end else begin
      m_img_tuser <= fifo[fifo_read][49];
      m_img_tlast <= fifo[fifo_read][48];
    end
  end

  always_ff @(posedge output_clk) begin
    m_img_tdata <= fifo[fifo_read][47:0];
  end

endmodule
