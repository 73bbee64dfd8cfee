// ============================================================================
// sram_512x32.sv
// Active-high wrapper for one 512x32 1RW1R SRAM macro
// ============================================================================

module sram_512x32 (
  input  logic        clk,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,

  input  logic        port1_enable,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  // Whole-word writes only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
