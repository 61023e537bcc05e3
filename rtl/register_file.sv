// Control and status registers

module register_file #(
  parameter int FILTER_TAPS = 4
) (
  input  logic                      axil_clk,
  input  logic                      axil_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      control_run,

  // AXI4-Lite slave
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [11:0]               s_axil_awaddr,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  input  logic [11:0]               s_axil_araddr,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      irq,

  // Configuration
  output logic                      cfg_adapt_en,
  output logic                      cfg_ext_en,
  output logic [1:0]                cfg_group_log2,
  output logic [1:0]                cfg_samples_log2,
  output logic [1:0]                cfg_off_samples_log2,
  output logic [9:0]                cfg_gate_off_interval,
  output logic [15:0]               cfg_settle_cycles,
  output logic [15:0]               cfg_ext_cycles,
  output logic [15:0]               cfg_burst_timeout,
  output logic [7:0]                cfg_afe_quiet,
  output logic [3:0]                cfg_mu,
  output logic [3:0]                cfg_base_shift,
  output logic [15:0]               cfg_ref_threshold,
  output logic [FILTER_TAPS*10-1:0] weight_init,
  output logic [3:0]                command_toggle,

  // Core status, read directly
  input  logic [3:0]                status,
  input  logic [15:0]               frame_count,
  input  logic [9:0]                line_number,
  input  logic [15:0]               drop_count,
  input  logic [15:0]               timeout_count,
  input  logic [15:0]               ext_count,
  input  logic [15:0]               map_error_count,
  input  logic [15:0]               frame_abort_count,
  input  logic [FILTER_TAPS*10-1:0] weights,
  input  logic [4:0]                irq_events
);

  localparam logic [31:0] BLOCK_ID = 32'h4650_5231;

  logic        channel_open;
  logic        aw_full;
  logic [11:0] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_effect;
  logic [11:0] write_address;
  logic [31:0] write_mask;
  logic        config_clk;
  logic        config_hold_n;
  logic        config_rst_n;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_clear;
  logic [31:0] read_value;
  logic [11:0] read_address;

  // Hold the channels closed until the cycle after reset
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      channel_open <= 1'b0;
    end else begin
      channel_open <= 1'b1;
    end
  end

  // Write address and data, either order
  assign s_axil_awready = channel_open && !aw_full && !s_axil_bvalid;
  assign s_axil_wready  = channel_open && !w_full && !s_axil_bvalid;
  assign s_axil_bresp   = 2'b00;
  assign write_effect   = aw_full && w_full;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (write_effect) begin
        aw_full <= 1'b0;
      end else if (s_axil_awvalid && s_axil_awready) begin
        aw_full <= 1'b1;
      end

      if (write_effect) begin
        w_full <= 1'b0;
      end else if (s_axil_wvalid && s_axil_wready) begin
        w_full <= 1'b1;
      end

      if (write_effect) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data   <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  // Expand byte strobes
  assign write_address = aw_address;
  assign write_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  // Clear the registers that the core reads (configuration, initial weights
  // and command toggles) at the first axil_clk edge after the control reset
  // has reached the core, and release them one edge after the reset. The
  // core samples them only at clock edges, so it never sees a half-cleared
  // value. Test mode passes the reset through, so that scan controls it.
  always_ff @(posedge axil_clk) begin
    config_hold_n <= axil_rst_n || control_run;
  end

  assign config_rst_n = test_mode ? axil_rst_n : config_hold_n;

  // Gate the configuration bank, written only by the bus. The clock also runs
  // during reset, so that the reset is applied even without an edge on it.
  clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (write_effect || !axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Configuration registers
  always_ff @(posedge config_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      cfg_adapt_en          <= 1'b0;
      cfg_ext_en            <= 1'b0;
      cfg_group_log2        <= 2'd0;
      cfg_samples_log2      <= 2'd2;
      cfg_off_samples_log2  <= 2'd2;
      cfg_gate_off_interval <= 10'd16;
      cfg_settle_cycles     <= 16'd64;
      cfg_ext_cycles        <= 16'd32;
      cfg_burst_timeout     <= 16'd4096;
      cfg_afe_quiet         <= 8'd32;
      cfg_mu                <= 4'd10;
      cfg_base_shift        <= 4'd2;
      cfg_ref_threshold     <= 16'd64;
    end else begin
      case (write_address)
        12'h004: begin
          if (w_strobe[0]) begin
            cfg_adapt_en <= w_data[0];
            cfg_ext_en   <= w_data[1];
          end
        end
        12'h010: begin
          if (w_strobe[0]) begin
            cfg_group_log2   <= w_data[1:0];
            cfg_samples_log2 <= w_data[5:4];
          end
          if (w_strobe[1]) begin
            cfg_off_samples_log2 <= w_data[9:8];
          end
        end
        12'h014: begin
          cfg_gate_off_interval <= (cfg_gate_off_interval & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);
        end
        12'h018: begin
          cfg_settle_cycles <= (cfg_settle_cycles & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
          cfg_ext_cycles    <= (cfg_ext_cycles & ~write_mask[31:16]) | (w_data[31:16] & write_mask[31:16]);
        end
        12'h01C: begin
          cfg_burst_timeout <= (cfg_burst_timeout & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
        end
        12'h020: begin
          if (w_strobe[0]) begin
            cfg_afe_quiet <= w_data[7:0];
          end
        end
        12'h024: begin
          if (w_strobe[0]) begin
            cfg_mu <= w_data[3:0];
          end
          if (w_strobe[1]) begin
            cfg_base_shift <= w_data[11:8];
          end
        end
        12'h028: begin
          cfg_ref_threshold <= (cfg_ref_threshold & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt enables, read by the control domain alone
  always_ff @(posedge config_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_enable <= 5'd0;
    end else if (write_address == 12'h080 && w_strobe[0]) begin
      irq_enable <= w_data[4:0];
    end
  end

  // Initial weights
  for (genvar tap = 0; tap < FILTER_TAPS; tap++) begin : gen_weight_init
    always_ff @(posedge config_clk or negedge config_rst_n) begin
      if (!config_rst_n) begin
        weight_init[tap*10 +: 10] <= 10'd0;
      end else if (write_address == 12'h040 + 12'(4 * tap)) begin
        weight_init[tap*10 +: 10] <= (weight_init[tap*10 +: 10] & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);
      end
    end
  end

  // Command toggles
  always_ff @(posedge axil_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      command_toggle <= 4'd0;
    end else if (write_effect && write_address == 12'h008 && w_strobe[0]) begin
      command_toggle <= command_toggle ^ w_data[3:0];
    end
  end

  // Sticky status, an event wins over a clear
  assign irq_clear = (write_effect && write_address == 12'h084 && w_strobe[0]) ? w_data[4:0] : 5'd0;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Read multiplexer
  assign read_address = s_axil_araddr;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      12'h000: read_value = BLOCK_ID;
      12'h004: read_value = {30'd0, cfg_ext_en, cfg_adapt_en};
      12'h010: read_value = {22'd0, cfg_off_samples_log2, 2'd0, cfg_samples_log2, 2'd0, cfg_group_log2};
      12'h014: read_value = {22'd0, cfg_gate_off_interval};
      12'h018: read_value = {cfg_ext_cycles, cfg_settle_cycles};
      12'h01C: read_value = {16'd0, cfg_burst_timeout};
      12'h020: read_value = {24'd0, cfg_afe_quiet};
      12'h024: read_value = {20'd0, cfg_base_shift, 4'd0, cfg_mu};
      12'h028: read_value = {16'd0, cfg_ref_threshold};
      12'h080: read_value = {27'd0, irq_enable};
      12'h084: read_value = {27'd0, irq_status};
      12'h100: read_value = {28'd0, status};
      12'h104: read_value = {16'd0, frame_count};
      12'h108: read_value = {22'd0, line_number};
      12'h10C: read_value = {16'd0, drop_count};
      12'h110: read_value = {16'd0, timeout_count};
      12'h114: read_value = {16'd0, ext_count};
      12'h118: read_value = {16'd0, map_error_count};
      12'h11C: read_value = {16'd0, frame_abort_count};
      default: begin
      end
    endcase

    for (int tap = 0; tap < FILTER_TAPS; tap++) begin
      if (read_address == 12'h040 + 12'(4 * tap)) begin
        read_value = {22'd0, weight_init[tap*10 +: 10]};
      end
      if (read_address == 12'h140 + 12'(4 * tap)) begin
        read_value = {{22{weights[tap*10+9]}}, weights[tap*10 +: 10]};
      end
    end
  end

  // Read channel, sampled at the address handshake
  assign s_axil_arready = channel_open && !s_axil_rvalid;
  assign s_axil_rresp   = 2'b00;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
