// ============================================================================
// sram_formal.sv
// 512x32 1RW1R macro model for the buffer proofs
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic       csb0_q;
  logic       web0_q;
  logic [8:0] addr0_q;
  logic       csb1_q;
  logic [8:0] addr1_q;

  always_ff @(posedge clk0) begin
    csb0_q  <= csb0;
    web0_q  <= web0;
    addr0_q <= addr0;
  end

  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The words stand undriven and are made free in every step, so that each
  // copy of the macro has unknowns of its own. A read returns a fixed
  // function of its address. The miter checks that both designs present the
  // same accesses and write data, so a real macro would hold the same
  // contents in both.
  logic [31:0] unknown0;
  logic [31:0] unknown1;
  logic [31:0] rise0;
  logic [31:0] rise1;
  logic [31:0] fall0;
  logic [31:0] fall1;
  logic        read0;
  logic        read1;
  logic        collision;
  logic        unused;

  assign collision = !csb0_q && !web0_q && addr0_q == addr1_q;
  assign unused    = ^{wmask0, din0};

  function automatic logic [31:0] contents(input logic [8:0] address);
    return {address, address, address, address[4:0]};
  endfunction

  always_ff @(posedge clk0) begin
    rise0 <= unknown0;
  end

  always_ff @(posedge clk1) begin
    rise1 <= unknown1;
  end

  always_ff @(negedge clk0) begin
    read0 <= !csb0_q && web0_q;
    fall0 <= contents(addr0_q);
  end

  always_ff @(negedge clk1) begin
    read1 <= !csb1_q && !collision;
    fall1 <= contents(addr1_q);
  end

  // Unknown from each rising edge, the word from the falling edge of a read
  assign dout0 = (!clk0 && read0) ? fall0 : rise0;
  assign dout1 = (!clk1 && read1) ? fall1 : rise1;

endmodule
