// ============================================================================
// scan_shift_tb.sv
// Shift simulation through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ==========================================================================
  // Shift settings
  // ==========================================================================
  localparam realtime SCAN_HALF_NS = 20.0;
  localparam int      MARGIN       = 24;
  localparam int      MARKER_BITS  = 9;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[c]) begin
      length = CHAIN_LENGTH[c] > length ? CHAIN_LENGTH[c] : length;
    end
    return length;
  endfunction

  localparam int SHIFT_CYCLES = longest() + MARKER_BITS + MARGIN;

  // Each chain gets its own marker (1110, its index, 0) ahead of 0011
  // repeated, so that a chain that is too short, too long or crossed with
  // another never shows the expected stream.
  function automatic logic stream_bit(input int chain, input int index);
    if (index < 4) begin
      return index != 3;
    end
    if (index < 8) begin
      return 1'((chain >> (7 - index)) & 1);
    end
    if (index < MARKER_BITS) begin
      return 1'b0;
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         scan_clock  = 1'b0;
  logic         scan_en     = 1'b1;
  logic [9:0]   scan_in     = '0;
  wire  [9:0]   scan_out;
  wire  [191:0] adc_out;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;

  // Both clock ports carry the one scan clock
  jialing_aoa u_dut (
    .clk_core    (scan_clock),
    .clk_axi     (scan_clock),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .cir_valid   (1'b0),
    .cir_first   (1'b0),
    .cir_segment (3'd0),
    .cir_data    (128'd0),
    .adc_in      (192'd0),
    .adc_out     (adc_out),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (8'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (8'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_out is sampled, and scan_in driven, at the falling edge. After n
  // rising edges a chain of length L shows stream bit n - L.
  int edges = 0;
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    foreach (mismatches[c]) begin
      mismatches[c] = 0;
      first_bad[c]  = -1;
    end
    foreach (scan_in[c]) begin
      scan_in[c] = c < CHAINS ? stream_bit(c, 0) : 1'b0;
    end

    repeat (SHIFT_CYCLES) begin
      #(SCAN_HALF_NS);
      scan_clock = 1'b1;
      edges++;
      #(SCAN_HALF_NS);
      scan_clock = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= CHAIN_LENGTH[c] && scan_out[c] !== stream_bit(c, edges - CHAIN_LENGTH[c])) begin
          mismatches[c]++;
          if (first_bad[c] < 0) begin
            first_bad[c] = edges;
          end
        end
        scan_in[c] = stream_bit(c, edges);
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic report();
    string failed = "";
    string lengths = "";
    foreach (CHAIN_LENGTH[c]) begin
      lengths = {lengths, $sformatf(" %0d", CHAIN_LENGTH[c])};
      if (mismatches[c] > 0) begin
        failed = {failed, $sformatf(" chain %0d (%0d of %0d bits wrong, first after %0d edges)",
                                    c, mismatches[c], SHIFT_CYCLES - CHAIN_LENGTH[c] + 1, first_bad[c])};
      end
    end
    if (failed != "") begin
      $display("SCAN FAIL:%s", failed);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains of%s flops, %0d shift cycles", CHAINS, lengths, SHIFT_CYCLES);
  endtask

endmodule
