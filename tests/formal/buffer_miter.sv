// ============================================================================
// buffer_miter.sv
// Antenna buffer against its mutant, where the data is used
// ============================================================================

module buffer_miter
  import jialing_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                acc_valid,
  input  logic                acc_bank,
  input  logic [TAP_BITS-1:0] acc_addr,
  input  logic [2:0]          acc_segment,
  input  logic [31:0]         acc_data,

  input  logic                rd_en,
  input  logic                rd_bank,
  input  logic [TAP_BITS-1:0] rd_addr
);

  // ==========================================================================
  // Reference and mutant
  // ==========================================================================
  typedef struct packed {
    logic [31:0]         bus_data;
    logic                sum_valid;
    logic                sum_bank;
    logic [TAP_BITS-1:0] sum_addr;
    logic [1:0]          clipped;
  } buffer_out_t;

  buffer_out_t reference;
  buffer_out_t mutant;

  antenna_buffer u_reference (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .acc_valid   (acc_valid),
    .acc_bank    (acc_bank),
    .acc_addr    (acc_addr),
    .acc_segment (acc_segment),
    .acc_data    (acc_data),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .bus_data    (reference.bus_data),
    .sum_valid   (reference.sum_valid),
    .sum_bank    (reference.sum_bank),
    .sum_addr    (reference.sum_addr),
    .clipped     (reference.clipped)
  );

  antenna_buffer_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .acc_valid   (acc_valid),
    .acc_bank    (acc_bank),
    .acc_addr    (acc_addr),
    .acc_segment (acc_segment),
    .acc_data    (acc_data),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .bus_data    (mutant.bus_data),
    .sum_valid   (mutant.sum_valid),
    .sum_bank    (mutant.sum_bank),
    .sum_addr    (mutant.sum_addr),
    .clipped     (mutant.clipped)
  );

  // ==========================================================================
  // Use of the banks
  // ==========================================================================
  // The solver never reads a bank that is being accumulated, and the
  // accumulator never reads and writes one address in one cycle. The buffer
  // asserts both, and the testbench checks them in every run.
  always_comb begin
    assume (!(u_reference.write_valid && u_reference.read_valid
              && u_reference.write_bank == u_reference.read_bank));
    assume (!(|u_reference.request_read && u_reference.write_valid
              && u_reference.request_bank == u_reference.write_bank
              && u_reference.request_addr == u_reference.write_addr));
  end

  // ==========================================================================
  // Outputs where they are used
  // ==========================================================================
  // bus_data carries a read two edges after read_valid, or a sum. In other
  // cycles nothing takes it, and the ungated macro leaves it unknown.
  logic fetched;
  logic returned;

  always_ff @(posedge clk) begin
    fetched  <= u_reference.read_valid;
    returned <= fetched;
  end

  always_comb begin
    a_same_stream: assert (mutant.sum_valid == reference.sum_valid
                           && mutant.sum_bank == reference.sum_bank
                           && mutant.sum_addr == reference.sum_addr
                           && mutant.clipped == reference.clipped);
    a_same_bus:    assert (!(returned || reference.sum_valid) || mutant.bus_data == reference.bus_data);
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // Equal accesses and write data keep the contents of both macros equal.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        enable0;
    logic        write0;
    logic [8:0]  addr0;
    logic [31:0] wdata0;
    logic        enable1;
    logic [8:0]  addr1;

    assign enable0 = u_reference.g_bank[b].u_sram.port0_enable;
    assign write0  = u_reference.g_bank[b].u_sram.port0_write;
    assign addr0   = u_reference.g_bank[b].u_sram.port0_addr;
    assign wdata0  = u_reference.g_bank[b].u_sram.port0_wdata;
    assign enable1 = u_reference.g_bank[b].u_sram.port1_enable;
    assign addr1   = u_reference.g_bank[b].u_sram.port1_addr;

    always_comb begin
      a_same_port0: assert (u_mutant.g_bank[b].u_sram.port0_enable == enable0
                            && (!enable0 || (u_mutant.g_bank[b].u_sram.port0_write == write0
                                             && u_mutant.g_bank[b].u_sram.port0_addr == addr0))
                            && (!(enable0 && write0) || u_mutant.g_bank[b].u_sram.port0_wdata == wdata0));
      a_same_port1: assert (u_mutant.g_bank[b].u_sram.port1_enable == enable1
                            && (!enable1 || u_mutant.g_bank[b].u_sram.port1_addr == addr1));
    end
  end

endmodule
