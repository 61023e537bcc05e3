// Map cache

module map_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Map stream
  input  logic        s_map_tvalid,
  output logic        s_map_tready,
  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tlast,
  input  logic        s_map_tuser,

  // Prefetch and pop
  input  logic        line_convert,
  input  logic        line_gate_off,
  input  logic        fetch_valid,
  input  logic [6:0]  fetch_group,
  input  logic        beat_valid,
  input  logic        beat_last_sample,
  output logic [63:0] map_entry,

  // Sequencer
  output logic        map_row_ready,
  output logic        map_row_first,
  output logic        map_error_event,
  input  logic        map_release
);

  logic        discard;
  logic        handshake;
  logic        row_beat;
  logic [6:0]  position;
  logic        framing_error;
  logic        store;
  logic        row_complete;
  logic [6:0]  write_beat;
  logic [1:0]  write_slot;
  logic [2:0]  rows_reserved;
  logic [2:0]  rows_ready;
  logic [1:0]  head_slot;
  logic [3:0]  row_first;
  logic        store_q;
  logic        row_complete_q;
  logic [8:0]  store_address;
  logic        store_clk;
  logic [63:0] store_data;
  logic        read;
  logic [63:0] read_data;
  logic        read_q;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        pop;
  logic [63:0] queue [4];
  logic [3:0]  queue_load;
  logic [3:0]  queue_clk;

  // Check the framing of each accepted beat
  assign handshake     = s_map_tvalid && s_map_tready;
  assign row_beat      = handshake && (!discard || s_map_tuser);
  assign position      = discard ? 7'd0 : write_beat;
  assign framing_error = (s_map_tlast != (position == 7'd127)) || (s_map_tuser && position != 7'd0);
  assign store         = row_beat && !framing_error;
  assign row_complete  = store && (position == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard         <= 1'b1;
      write_beat      <= 7'd0;
      write_slot      <= 2'd0;
      row_first       <= 4'd0;
      map_error_event <= 1'b0;
    end else begin
      map_error_event <= row_beat && framing_error;
      if (row_beat) begin
        if (framing_error) begin
          discard    <= 1'b1;
          write_beat <= 7'd0;
        end else begin
          discard    <= 1'b0;
          write_beat <= position + 7'd1;
          if (position == 7'd0) begin
            row_first[write_slot] <= s_map_tuser;
          end
          if (row_complete) begin
            write_slot <= write_slot + 2'd1;
          end
        end
      end
    end
  end

  // Row accounting, stream side and read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_reserved <= 3'd0;
      rows_ready    <= 3'd0;
      head_slot     <= 2'd0;
      s_map_tready  <= 1'b0;
    end else begin
      rows_reserved <= rows_reserved + 3'(row_complete) - 3'(map_release);
      rows_ready    <= rows_ready + 3'(row_complete_q) - 3'(map_release);
      if (map_release) begin
        head_slot <= head_slot + 2'd1;
      end
      // Ready is a register, so it falls with the beat that fills the fourth row
      if (map_release) begin
        s_map_tready <= 1'b1;
      end else begin
        s_map_tready <= (rows_reserved < 3'd3) || (rows_reserved == 3'd3 && !row_complete);
      end
    end
  end

  assign map_row_ready = (rows_ready != 3'd0);
  assign map_row_first = row_first[head_slot];

  // Register the accepted beat, then write it on port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q        <= 1'b0;
      row_complete_q <= 1'b0;
    end else begin
      store_q        <= store;
      row_complete_q <= row_complete;
    end
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_address <= {write_slot, position};
    store_data    <= s_map_tdata;
  end

  // Read the head row at each fetch of an image line
  assign read = fetch_valid && !line_gate_off;

  sram_2p_512x32 u_ram_0 (
    .clk          (clk),
    .a_write      (store_q),
    .a_address    (store_address),
    .a_write_data (store_data[31:0]),
    .b_read       (read),
    .b_address    ({head_slot, fetch_group}),
    .b_read_data  (read_data[31:0])
  );

  sram_2p_512x32 u_ram_1 (
    .clk          (clk),
    .a_write      (store_q),
    .a_address    (store_address),
    .a_write_data (store_data[63:32]),
    .b_read       (read),
    .b_address    ({head_slot, fetch_group}),
    .b_read_data  (read_data[63:32])
  );

  // Queue the read words, popped in the cycle after a group's last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      pop         <= 1'b0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
    end else begin
      read_q <= read;
      pop    <= beat_valid && beat_last_sample && !line_gate_off;
      if (line_convert) begin
        queue_write <= 2'd0;
        queue_read  <= 2'd0;
      end else begin
        if (read_q) begin
          queue_write <= queue_write + 2'd1;
        end
        if (pop) begin
          queue_read <= queue_read + 2'd1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_queue
    assign queue_load[entry] = read_q && (queue_write == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    logic [63:0] word;

    always_ff @(posedge queue_clk[entry]) begin
      word <= read_data;
    end

    assign queue[entry] = word;
  end

  assign map_entry = queue[queue_read];

endmodule
