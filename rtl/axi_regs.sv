// ============================================================================
// axi_regs.sv
// AXI4-Lite register slave and interrupt
// ============================================================================

module axi_regs
  import jialing_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  input  logic [1:0]  count_abort,
  input  logic [1:0]  count_overrun,
  input  logic [1:0]  count_clip,
  input  logic [1:0]  count_result,

  output settings_t   settings
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  // The ready and valid registers take rst_pin_n directly, so they are low
  // from the first edge that samples the pin low and high again at the first
  // edge that samples it high.
  logic write_accept;
  logic read_accept;

  assign write_accept = axi_awready & axi_awvalid & axi_wvalid;
  assign read_accept  = axi_arready & axi_arvalid;

  always_ff @(posedge clk) begin
    axi_awready <= rst_pin_n & axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
  end

  assign axi_wready = axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    axi_arready <= rst_pin_n & axi_arvalid & ~axi_arready & ~axi_rvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic [7:0] write_offset;
  logic [7:0] read_offset;

  assign write_offset = {axi_awaddr[7:2], 2'b00};
  assign read_offset  = {axi_araddr[7:2], 2'b00};

  // Write targets
  logic write_status;
  logic write_irq_enable;
  logic write_detect;
  logic write_floor;
  logic write_music;
  logic write_allowed;

  assign write_status     = write_offset == REG_STATUS;
  assign write_irq_enable = write_offset == REG_IRQ_EN;
  assign write_detect     = write_offset == REG_DETECT;
  assign write_floor      = write_offset == REG_FLOOR;
  assign write_music      = write_offset == REG_MUSIC;
  assign write_allowed    = write_status | write_irq_enable | write_detect | write_floor | write_music;

  // Byte enables of an accepted write
  logic [3:0] byte_write;

  assign byte_write = axi_wstrb & {4{write_accept}};

  // ==========================================================================
  // Configuration bank
  // ==========================================================================
  logic        config_write;
  logic        config_enable;
  logic        config_clk;
  logic [3:0]  irq_enable;
  logic [31:0] detect;
  logic [31:0] noise_floor;
  logic [15:0] flat_limit;

  assign config_write  = write_accept & (write_irq_enable | write_detect | write_floor | write_music);
  assign config_enable = config_write | reset;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      irq_enable  <= '0;
      detect      <= DETECT_DEFAULT;
      noise_floor <= FLOOR_DEFAULT;
      flat_limit  <= MUSIC_DEFAULT[15:0];
    end else begin
      if (write_irq_enable && byte_write[0]) begin
        irq_enable <= axi_wdata[3:0];
      end

      for (int b = 0; b < 4; b++) begin
        if (write_detect && byte_write[b]) begin
          detect[8*b +: 8] <= axi_wdata[8*b +: 8];
        end
        if (write_floor && byte_write[b]) begin
          noise_floor[8*b +: 8] <= axi_wdata[8*b +: 8];
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (write_music && byte_write[b]) begin
          flat_limit[8*b +: 8] <= axi_wdata[8*b +: 8];
        end
      end
    end
  end

  assign settings.threshold   = detect[7:0];
  assign settings.noise_taps  = detect[15:8];
  assign settings.window_taps = detect[23:16];
  assign settings.min_noise   = detect[31:24];
  assign settings.floor       = noise_floor;
  assign settings.flat_limit  = flat_limit;

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set[ST_ABORT]   = count_abort != 2'd0;
  assign status_set[ST_OVERRUN] = count_overrun != 2'd0;
  assign status_set[ST_CLIP]    = count_clip != 2'd0;
  assign status_set[ST_RESULT]  = count_result != 2'd0;

  assign status_clear = axi_wdata[3:0] & {4{byte_write[0] & write_status}};

  // A set in the same cycle as a clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    irq <= rst_pin_n & ~reset & |(status & irq_enable);
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // One gated bank for each counter, opened only when it counts
  logic [1:0]  event_count [4];
  logic [15:0] event_total [4];

  assign event_count[0] = count_result;
  assign event_count[1] = count_abort;
  assign event_count[2] = count_overrun;
  assign event_count[3] = count_clip;

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [15:0] total;

    assign counter_enable = (event_count[k] != 2'd0) | reset;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        total <= '0;
      end else begin
        total <= total + 16'(event_count[k]);
      end
    end

    assign event_total[k] = total;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_offset)
      REG_ID:       read_value = ID_VALUE;
      REG_STATUS:   read_value[3:0] = status;
      REG_IRQ_EN:   read_value[3:0] = irq_enable;
      REG_DETECT:   read_value = detect;
      REG_FLOOR:    read_value = noise_floor;
      REG_MUSIC:    read_value[15:0] = flat_limit;
      REG_RESULTS:  read_value[15:0] = event_total[0];
      REG_ABORTS:   read_value[15:0] = event_total[1];
      REG_OVERRUNS: read_value[15:0] = event_total[2];
      REG_CLIPS:    read_value[15:0] = event_total[3];
      default:      read_mapped = 1'b0;
    endcase
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = read_accept | reset;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_accept) begin
      axi_bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Responses hold until taken
  assert property (@(posedge clk) !$past(axi_bvalid && !axi_bready && rst_pin_n) || axi_bvalid);
  assert property (@(posedge clk) !$past(axi_rvalid && !axi_rready && rst_pin_n) || (axi_rvalid && axi_rdata == $past(axi_rdata)));

endmodule
