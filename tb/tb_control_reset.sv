// Control reset at a frame start

`timescale 1ns / 1ps

module tb_control_reset;

  localparam real PERIOD_NS = 8.68;
  localparam int RESET_CYCLES = 4;
  localparam int ROWS_PER_FRAME = 192;
  localparam int GROUP = 4;
  localparam int SETTLE_CYCLES = 20;
  localparam int MAX_DELAY = 6;
  localparam int QUIET_CYCLES = 3000;
  localparam int SHOWN_MISSES = 4;

  // A frame taken from the row can show its first strobe no later than in cycle h + 11 (the
  // core sees the reset by h + 9 at d = 6, and the strobe follows the start by two cycles), so
  // a first strobe after h + 12 is a frame started after the reset.
  localparam int START_WINDOW = 12;

  // The row is taken in cycle h + 3. From d = 1 the core sees the reset at edge h + 3 or later
  // and stops frame starts only from the edge after, so the frame must start. At d = 0 it may
  // see the reset at edge h + 2, and either outcome is allowed.
  localparam int FRAME_FROM_DELAY = 1;

  // A line at G = 4 and N = 1 takes about 170 cycles. The reset-value configuration (G = 1,
  // N = 4, S = 64) needs over 600 cycles a line, and 768 rows, so it cannot end within this.
  localparam int FRAME_LIMIT = ROWS_PER_FRAME * 300;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  logic afe_valid = 1'b0;
  logic [47:0] afe_sample = '0;
  wire afe_convert;
  wire [1:0] afe_samples;
  wire gate_start;
  wire gate_shift;
  wire [3:0] gate_group_en;
  wire gate_settle_ext;
  logic s_map_tvalid = 1'b0;
  wire s_map_tready;
  logic [63:0] s_map_tdata = '0;
  logic s_map_tlast = 1'b0;
  logic s_map_tuser = 1'b0;
  wire m_img_tvalid;
  wire [47:0] m_img_tdata;
  wire m_img_tlast;
  wire m_img_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;
  wire [7:0] scan_out;

  // Clocks, control clock divided by two with rising edges aligned
  always begin
    #(PERIOD_NS / 2.0);
    core_clk = 1'b1;
    axil_clk = !axil_clk;
    #(PERIOD_NS / 2.0);
    core_clk = 1'b0;
  end

  fpr_engine dut (
    .core_clk(core_clk),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .axil_rst_n(axil_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .afe_valid(afe_valid),
    .afe_sample(afe_sample),
    .afe_convert(afe_convert),
    .afe_samples(afe_samples),
    .gate_start(gate_start),
    .gate_shift(gate_shift),
    .gate_group_en(gate_group_en),
    .gate_settle_ext(gate_settle_ext),
    .s_map_tvalid(s_map_tvalid),
    .s_map_tready(s_map_tready),
    .s_map_tdata(s_map_tdata),
    .s_map_tlast(s_map_tlast),
    .s_map_tuser(s_map_tuser),
    .m_img_tvalid(m_img_tvalid),
    .m_img_tready(1'b1),
    .m_img_tdata(m_img_tdata),
    .m_img_tlast(m_img_tlast),
    .m_img_tuser(m_img_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq)
  );

  // Core cycle count, cycle n runs from rising edge n to edge n + 1
  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Misses and outcome of the running case
  int misses = 0;
  int failed_cases = 0;
  string outcome;
  string timing;

  function automatic void miss(string message);
    misses++;
    if (misses <= 20)
      $display("[cycle %0d] MISS %s", cycle, message);
  endfunction

  // Map stream: a frame of 192 rows, then the first row of the next frame. The map and AFE
  // data are held constant to keep the datapath still, which makes Icarus about eight times
  // faster. No pixel is checked here.
  int map_rows = 0;
  int map_row = 0;
  int map_beat = 0;
  int rows_taken = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || map_rows == 0) begin
      s_map_tvalid <= 1'b0;
      map_row = 0;
      map_beat = 0;
      rows_taken <= 0;
    end else begin
      if (s_map_tvalid && s_map_tready === 1'b1) begin
        if (map_beat == 127) begin
          map_beat = 0;
          map_row = map_row + 1;
          rows_taken <= rows_taken + 1;
        end else
          map_beat = map_beat + 1;
      end
      s_map_tvalid <= map_row < map_rows;
      s_map_tdata <= {4{8'h80, 8'd16}};
      s_map_tlast <= map_beat == 127;
      s_map_tuser <= map_beat == 0 && map_row % ROWS_PER_FRAME == 0;
    end
  end

  // AFE: N x 128 beats from the cycle after each conversion, without gaps
  int burst_left = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      burst_left <= 0;
      afe_valid <= 1'b0;
    end else if (afe_convert === 1'b1) begin
      burst_left <= 128 << afe_samples;
      afe_valid <= 1'b0;
    end else if (burst_left > 0) begin
      afe_valid <= 1'b1;
      afe_sample <= {4{12'd900}};
      burst_left <= burst_left - 1;
    end else
      afe_valid <= 1'b0;
  end

  // Image rows out
  int image_rows = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      image_rows <= 0;
    else if (m_img_tvalid === 1'b1 && m_img_tlast === 1'b1)
      image_rows <= image_rows + 1;

  // Scan monitor, sampled between the edges
  typedef enum {IDLE, FRAME, FLUSH, DONE} scan_state_t;

  scan_state_t scan_state = IDLE;
  logic watching = 1'b0;
  int last_beat_cycle = -1;
  int frame_cycle = -1;
  int end_cycle = -1;
  int lines = 0;
  int line_misses = 0;
  int line_strobes = 0;
  int line_starts = 0;
  int enable_cycles = 0;
  logic [3:0] enable_seen = '0;
  logic enable_odd = 1'b0;
  int flush_strobes = 0;

  task automatic clear_monitor();
    scan_state = IDLE;
    last_beat_cycle = -1;
    frame_cycle = -1;
    end_cycle = -1;
    lines = 0;
    line_misses = 0;
    line_strobes = 0;
    line_starts = 0;
    enable_cycles = 0;
    enable_seen = '0;
    enable_odd = 1'b0;
    flush_strobes = 0;
  endtask

  // Judge one image line at its conversion
  task automatic close_line();
    string line_text;
    int starts_wanted;
    starts_wanted = lines == 0 ? GROUP : 0;
    line_text = $sformatf("%0d strobes (%0d with gate_start), gate_group_en 0x%h for %0d cycles, afe_samples %0d",
                          line_strobes, line_starts, enable_seen, enable_cycles, afe_samples);
    if (lines == 0)
      $display("[cycle %0d] first line: %s", cycle, line_text);
    if (line_strobes != GROUP || line_starts != starts_wanted || enable_odd
        || enable_seen != 4'hF || enable_cycles != SETTLE_CYCLES || afe_samples !== 2'd0) begin
      line_misses++;
      if (line_misses <= SHOWN_MISSES)
        miss($sformatf("line %0d: %s, expected %0d strobes (%0d with gate_start), gate_group_en 0xf for %0d cycles, afe_samples 0",
                       lines, line_text, GROUP, starts_wanted, SETTLE_CYCLES));
    end
    lines++;
    line_strobes = 0;
    line_starts = 0;
    enable_cycles = 0;
    enable_seen = '0;
    enable_odd = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      case (scan_state)
        IDLE: begin
          if (gate_shift === 1'b1 && gate_start === 1'b1) begin
            frame_cycle = cycle;
            scan_state = FRAME;
            if (last_beat_cycle < 0)
              miss("a frame started before its map row was sent");
            else if (cycle > last_beat_cycle + START_WINDOW)
              miss($sformatf("a frame started after the control reset, first strobe in cycle h + %0d",
                             cycle - last_beat_cycle));
          end else if (gate_shift === 1'b1)
            miss("strobe on gate_shift outside a frame");
          else if (afe_convert === 1'b1)
            miss("afe_convert outside a frame");
          else if (gate_group_en !== 4'h0)
            miss($sformatf("gate_group_en 0x%h outside a frame", gate_group_en));
        end
        FLUSH: begin
          if (gate_shift === 1'b1) begin
            flush_strobes++;
            if (gate_start !== 1'b0 || gate_group_en !== 4'h0)
              miss($sformatf("end-of-frame strobe %0d with gate_start %b, gate_group_en 0x%h",
                             flush_strobes, gate_start, gate_group_en));
            if (flush_strobes == GROUP) begin
              end_cycle = cycle;
              scan_state = DONE;
            end
          end else if (gate_group_en !== 4'h0)
            miss($sformatf("gate_group_en 0x%h after the frame's last line", gate_group_en));
          if (afe_convert === 1'b1)
            miss("afe_convert after the frame's last line");
        end
        DONE: begin
          if (gate_shift === 1'b1)
            miss($sformatf("strobe on gate_shift (gate_start %b) after the frame ended", gate_start));
          if (afe_convert === 1'b1)
            miss("afe_convert after the frame ended");
          if (gate_group_en !== 4'h0)
            miss($sformatf("gate_group_en 0x%h after the frame ended", gate_group_en));
        end
        default: ;
      endcase

      // Count the strobes, enables and conversion of each image line
      if (scan_state == FRAME) begin
        if (gate_shift === 1'b1) begin
          line_strobes++;
          if (gate_start === 1'b1)
            line_starts++;
        end
        if (gate_group_en !== 4'h0) begin
          enable_cycles++;
          enable_odd = enable_odd || (enable_cycles > 1 && gate_group_en !== enable_seen);
          enable_seen = gate_group_en;
        end
        if (afe_convert === 1'b1) begin
          close_line();
          if (lines == ROWS_PER_FRAME)
            scan_state = FLUSH;
        end
      end
    end
  end

  // Register access, driven just after the control clock edge
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    logic taken;
    @(posedge axil_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < 100) begin
      @(posedge axil_clk);
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 1'b0;
      #1;
      waited++;
    end
    taken = 1'b0;
    while (!taken && waited < 100) begin
      @(posedge axil_clk);
      taken = s_axil_bvalid === 1'b1;
      #1;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!taken)
      miss($sformatf("write of 0x%08h to 0x%03h not answered", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    logic taken;
    @(posedge axil_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    taken = 1'b0;
    data = 'x;
    while (!taken && waited < 100) begin
      @(posedge axil_clk);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
      taken = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      #1;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!taken)
      miss($sformatf("read of 0x%03h not answered", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== expected)
      miss($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected,
                     mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // One case: power-up, configuration, START, a frame's first row and the control reset
  task automatic run_case(input int delay);
    logic [31:0] data;
    int polls;
    int reset_cycle;
    int release_cycle;
    int limit;

    outcome = "no outcome";
    timing = "";
    misses = 0;
    watching = 1'b0;
    map_rows = 0;
    clear_monitor();
    $display("");
    $display("case d = %0d", delay);

    // Assert both resets with the clocks running
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES + 2);
    #1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // Wait for the initialization to end
    polls = 0;
    data = 32'h2;
    while (data[1] !== 1'b0 && polls < 400) begin
      read_register(12'h100, data);
      polls++;
    end
    if (data[1] !== 1'b0) begin
      miss($sformatf("STATUS.INIT_BUSY still set after %0d reads (STATUS 0x%08h)", polls, data));
      return;
    end
    $display("[cycle %0d] initialization ended (STATUS 0x%08h)", cycle, data);
    watching = 1'b1;

    // Configure G = 4, N = 1, S = 20, no gate-off lines, and start
    write_register(12'h010, 32'h0000_0102);
    write_register(12'h018, 32'd20);
    write_register(12'h014, 32'd0);
    write_register(12'h020, 32'd1);
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0000_0102, "SCAN_CFG");
    expect_register(12'h018, 32'hFFFF_FFFF, 32'd20, "SETTLE");
    write_register(12'h008, 32'h1);
    $display("[cycle %0d] configured and started", cycle);

    // Send the frame, and find the cycle h of the first row's last beat
    map_rows = ROWS_PER_FRAME + 1;
    limit = cycle + 2000;
    do begin
      @(posedge core_clk);
      #1;
    end while (!(s_map_tvalid && s_map_tready === 1'b1 && s_map_tlast && map_row == 0)
               && cycle < limit);
    if (cycle >= limit) begin
      miss("the first map row was not taken");
      return;
    end
    last_beat_cycle = cycle;

    // Assert the control reset d cycles later, for four core cycles
    if (delay > 0) begin
      wait_cycles(delay);
      #1;
    end
    axil_rst_n = 1'b0;
    reset_cycle = cycle;
    wait_cycles(RESET_CYCLES);
    #1;
    axil_rst_n = 1'b1;
    release_cycle = cycle;
    $display("[cycle %0d] last beat of the first row in cycle h = %0d, control reset low in cycles %0d to %0d (h + %0d to h + %0d)",
             cycle, last_beat_cycle, reset_cycle, release_cycle - 1, reset_cycle - last_beat_cycle,
             release_cycle - 1 - last_beat_cycle);
    timing = $sformatf("h = %0d, reset low h + %0d to h + %0d", last_beat_cycle,
                       reset_cycle - last_beat_cycle, release_cycle - 1 - last_beat_cycle);

    // Check that the registers took their reset values
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0000_0220, "SCAN_CFG after the control reset");

    while (cycle <= last_beat_cycle + START_WINDOW)
      @(posedge core_clk);

    if (scan_state == IDLE) begin
      // No frame: the engine must have stopped
      outcome = "no frame";
      expect_register(12'h100, 32'h1, 32'h0, "STATUS.RUNNING after the control reset");
      $display("[cycle %0d] no frame started by h + %0d", cycle, START_WINDOW);
      if (delay >= FRAME_FROM_DELAY)
        miss($sformatf("no frame started, though the row's last beat was taken in cycle h and the reset came in cycle h + %0d",
                       delay));
    end else begin
      // A frame: it must run with G = 4, N = 1, S = 20, end, and stop the engine
      outcome = "frame";
      $display("[cycle %0d] frame started, first strobe in cycle %0d (h + %0d)", cycle, frame_cycle,
               frame_cycle - last_beat_cycle);
      timing = $sformatf("%s, first strobe h + %0d", timing, frame_cycle - last_beat_cycle);
      limit = frame_cycle + FRAME_LIMIT;
      while (scan_state != DONE && cycle < limit)
        @(posedge core_clk);
      if (scan_state != DONE) begin
        miss($sformatf("the frame did not end within %0d cycles of its start: %0d conversions of %0d, %0d map rows taken, %0d lines mismatched",
                       FRAME_LIMIT, lines, ROWS_PER_FRAME, rows_taken, line_misses));
        outcome = "frame that did not end";
      end else begin
        $display("[cycle %0d] frame ended, last end-of-frame strobe in cycle %0d (h + %0d), %0d lines, %0d mismatched",
                 cycle, end_cycle, end_cycle - last_beat_cycle, lines, line_misses);
        limit = cycle + 2000;
        while (image_rows < ROWS_PER_FRAME && cycle < limit)
          @(posedge core_clk);
        wait_cycles(64);
        if (image_rows != ROWS_PER_FRAME)
          miss($sformatf("%0d image rows out, expected %0d", image_rows, ROWS_PER_FRAME));
        expect_register(12'h100, 32'h1, 32'h0, "STATUS.RUNNING after the frame");
        expect_register(12'h084, 32'h1, 32'h1, "STATUS_IRQ.FRAME_DONE");
        expect_register(12'h104, 32'hFFFF, 32'd1, "FRAME_COUNT");
        outcome = line_misses == 0 ? "frame with G = 4" : "frame with another configuration";
        timing = $sformatf("%s, last strobe h + %0d", timing, end_cycle - last_beat_cycle);
      end
    end

    // Check that nothing starts without a new START, with the next frame's row on offer
    if (outcome != "frame that did not end") begin
      wait_cycles(QUIET_CYCLES);
      expect_register(12'h100, 32'h1, 32'h0, "STATUS.RUNNING at the end of the case");
      $display("[cycle %0d] quiet for %0d cycles, %0d map rows taken", cycle, QUIET_CYCLES,
               rows_taken);
    end
  endtask

  // Watchdog
  initial begin
    #(PERIOD_NS * 1.0e6);
    $display("CONTROL RESET FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  int first_delay = 0;
  int last_delay = MAX_DELAY;

  initial begin
    void'($value$plusargs("first=%d", first_delay));
    void'($value$plusargs("last=%d", last_delay));
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      run_case(delay);
      watching = 1'b0;
      if (misses == 0)
        $display("case d = %0d: %s (%s), pass", delay, outcome, timing);
      else begin
        $display("case d = %0d: %s (%s), FAIL (%0d misses)", delay, outcome, timing, misses);
        failed_cases++;
      end
    end
    $display("");
    if (first_delay < 0 || last_delay > MAX_DELAY || first_delay > last_delay)
      $display("CONTROL RESET FAIL: no case in d = %0d to %0d", first_delay, last_delay);
    else if (failed_cases == 0)
      $display("CONTROL RESET PASS");
    else
      $display("CONTROL RESET FAIL: %0d of %0d cases", failed_cases, last_delay - first_delay + 1);
    $finish;
  end

endmodule
