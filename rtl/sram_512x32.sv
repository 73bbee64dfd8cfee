// ============================================================================
// sram_512x32.sv
// Active-high wrapper for one 512x32 1RW1R SRAM macro
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,

  input  logic        port1_enable,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // Both clock pins stop together, and only when neither port is used. The
  // macro checks a port 1 read against the port 0 controls that it
  // registered at the same edge, so clk0 must also tick for a read on port 1
  // alone. Each pin has its own gate because the pins sit at opposite
  // corners of the macro. Read data holds until the next edge that the gates
  // pass, which is never earlier than the edge that captures it.
  logic access;
  logic clock0;
  logic clock1;

  assign access = port0_enable | port1_enable;

  clock_gate u_clock0_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (clock0)
  );

  clock_gate u_clock1_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (clock1)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================
  // Whole-word writes only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock0),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clock1),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
