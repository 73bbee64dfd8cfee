// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Quiet behavioural model of the 512x32 1RW1R macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter real READ_DELAY = 1.0,
  parameter real HOLD_TIME  = 0.2
) (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  // ==========================================================================
  // Input registers
  // ==========================================================================
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // ==========================================================================
  // Read data windows
  // ==========================================================================
  // Data is undefined from shortly after each rising edge until the falling
  // edge of a read cycle, so a late capture sees X.
  always @(posedge clk0) dout0 <= #(HOLD_TIME) 32'bx;
  always @(posedge clk1) dout1 <= #(HOLD_TIME) 32'bx;

  // ==========================================================================
  // Write and read at the falling edge
  // ==========================================================================
  integer byte_index;

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          memory[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end
  end

  // A port 1 read of the address that port 0 writes in the same cycle is
  // undefined in the macro.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= #(READ_DELAY) 32'bx;
      end else begin
        dout1 <= #(READ_DELAY) memory[addr1_q];
      end
    end
  end

endmodule
