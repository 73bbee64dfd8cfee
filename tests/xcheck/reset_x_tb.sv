// ============================================================================
// reset_x_tb.sv
// Four-state check of the outputs after minimum resets
// ============================================================================

`timescale 1ns / 100fs

module reset_x_tb;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================
  localparam realtime CORE_HALF_NS   = 6.0096;
  localparam realtime DRIVE_DELAY_NS = 1.0;
  localparam int      CORE_RESET_MIN = 4;
  localparam int      AXI_RESET_MIN  = 2;
  localparam int      LEAD_CYCLES    = 6;
  localparam int      IDLE_CYCLES    = 16;
  localparam int      AXI_TIMEOUT    = 16;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] READ_ADDRESSES [10] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10,
                                                 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core    = 1'b0;
  logic         clk_axi     = 1'b0;
  logic         rst_core_n  = 1'b1;
  logic         rst_axi_n   = 1'b1;
  logic         cir_valid   = 1'b0;
  logic         cir_first   = 1'b0;
  logic [2:0]   cir_segment = '0;
  logic [127:0] cir_data    = '0;
  logic [191:0] adc_in      = '0;
  wire  [191:0] adc_out;
  wire          res_valid;
  logic         res_ready   = 1'b0;
  wire  [63:0]  res_data;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr  = '0;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  wire  [9:0]   scan_out;

  jialing_aoa u_dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks toggle in one time step, so that coincident edges stay
  // coincident and no crossing register sees a delta-cycle race.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_axi = ~clk_axi;
      end
    end
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  int core_reset_edges  = 0;
  int axi_reset_edges   = 0;
  int adc_defined_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
    end
    if ($isunknown(adc_in)) begin
      adc_defined_edges <= 0;
    end else begin
      adc_defined_edges <= adc_defined_edges + 1;
    end
  end

  always @(posedge clk_axi) begin
    if (rst_axi_n === 1'b0) begin
      axi_reset_edges <= axi_reset_edges + 1;
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Outputs are sampled at the falling edge of clk_core, half a cycle away
  // from every change.
  logic    checking = 1'b0;
  int      samples  = 0;
  int      faults   = 0;
  realtime first_seen [string];
  int      seen_count [string];

  // Each fault is reported once, with the time it was first seen
  task automatic report(input string name);
    faults++;
    if (!first_seen.exists(name)) begin
      first_seen[name] = $realtime;
      seen_count[name] = 0;
    end
    seen_count[name]++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(res_valid))   report("res_valid unknown");
      if ($isunknown(axi_awready)) report("axi_awready unknown");
      if ($isunknown(axi_wready))  report("axi_wready unknown");
      if ($isunknown(axi_bvalid))  report("axi_bvalid unknown");
      if ($isunknown(axi_arready)) report("axi_arready unknown");
      if ($isunknown(axi_rvalid))  report("axi_rvalid unknown");
      if ($isunknown(irq))         report("irq unknown");

      if (adc_defined_edges >= 2 && $isunknown(adc_out)) begin
        report("adc_out unknown");
      end

      if (res_valid === 1'b1 && $isunknown(res_data))   report("res_data unknown");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) report("axi_bresp unknown");
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) report("axi_rdata unknown");
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) report("axi_rresp unknown");
    end
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================
  int   reads  = 0;
  int   writes = 0;

  typedef enum {AWREADY, BVALID, ARREADY, RVALID} handshake_t;

  function automatic logic handshake_level(input handshake_t which);
    case (which)
      AWREADY: return axi_awready;
      BVALID:  return axi_bvalid;
      ARREADY: return axi_arready;
      default: return axi_rvalid;
    endcase
  endfunction

  // Handshakes are sampled at the falling edge of clk_axi and complete at
  // the next rising edge, so that the bench never races the cell models.
  task automatic await_high(input handshake_t which, inout int waited);
    do begin
      @(negedge clk_axi);
      waited++;
    end while (handshake_level(which) !== 1'b1 && waited < AXI_TIMEOUT);
    @(posedge clk_axi);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    await_high(AWREADY, waited);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    await_high(BVALID, waited);
    axi_bready  = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      report($sformatf("write to 0x%02h stalled", address));
    end
    writes++;
  endtask

  task automatic read_word(input logic [7:0] address);
    int waited = 0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    await_high(ARREADY, waited);
    axi_arvalid = 1'b0;
    await_high(RVALID, waited);
    axi_rready  = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      report($sformatf("read of 0x%02h stalled", address));
    end
    reads++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The design's own assertions are held off until the resets are released,
  // because before then they sample a state that is unknown by intent.
  initial begin
    $assertoff(0, u_dut);

    // Clocks run with the state unknown
    repeat (LEAD_CYCLES) @(posedge clk_axi);

    // Both resets at their minimum lengths
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    repeat (AXI_RESET_MIN) @(posedge clk_axi);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    checking   = 1'b1;
    $asserton(0, u_dut);

    // Idle after release
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // One write and a read of every register
    #(DRIVE_DELAY_NS);
    write_word(ADDR_ID, 32'h0);
    foreach (READ_ADDRESSES[i]) begin
      read_word(READ_ADDRESSES[i]);
    end
    repeat (2) @(posedge clk_core);
    checking = 1'b0;

    // Verdict
    if (core_reset_edges != CORE_RESET_MIN || axi_reset_edges != AXI_RESET_MIN) begin
      $display("RESET-X FAIL: resets held for %0d clk_core and %0d clk_axi edges, not %0d and %0d",
               core_reset_edges, axi_reset_edges, CORE_RESET_MIN, AXI_RESET_MIN);
      $fatal(1);
    end

    if (faults > 0) begin
      $display("RESET-X FAIL: %s", fault_summary());
      $fatal(1);
    end

    $display("RESET-X PASS: %0d clk_core cycles checked, %0d write, %0d reads", samples, writes, reads);
    $finish;
  end

  function automatic string fault_summary();
    string text;
    string name;
    text = "";
    if (first_seen.first(name)) begin
      do begin
        text = {text, $sformatf("%s at %0.3f ns (%0d cycles), ", name, first_seen[name], seen_count[name])};
      end while (first_seen.next(name));
    end
    return text.substr(0, text.len() - 3);
  endfunction

endmodule
