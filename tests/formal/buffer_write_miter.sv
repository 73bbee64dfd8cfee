// ============================================================================
// buffer_write_miter.sv
// Antenna buffer against its mutant, where the data is used, with port 0
// compared on writes only
// ============================================================================

module buffer_write_miter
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
  // No assumption on the use of the banks: the proof holds for any inputs.
  // (The buffer miter states two, on bank and address clashes, which the
  // proof runner's filter leaves out, since it keeps only the checks named
  // a_* at the top of the miter.)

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
  // Equal writes keep the contents of both macros equal. Port 0 is compared
  // only where it writes (enable and write pin together, with address and
  // data), so that a mutant may add reads on it; what such a read returns
  // is judged by the output checks above. Port 1 is compared as in the
  // buffer miter. The checks of both banks are written out at the top of
  // the miter, so that the proof runner keeps them.
  logic [1:0]        reference_write0;
  logic [1:0]        mutant_write0;
  logic [1:0][8:0]   reference_addr0;
  logic [1:0][8:0]   mutant_addr0;
  logic [1:0][31:0]  reference_wdata0;
  logic [1:0][31:0]  mutant_wdata0;
  logic [1:0]        reference_enable1;
  logic [1:0]        mutant_enable1;
  logic [1:0][8:0]   reference_addr1;
  logic [1:0][8:0]   mutant_addr1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign reference_write0[b]  = u_reference.g_bank[b].u_sram.port0_enable
                                  & u_reference.g_bank[b].u_sram.port0_write;
    assign mutant_write0[b]     = u_mutant.g_bank[b].u_sram.port0_enable
                                  & u_mutant.g_bank[b].u_sram.port0_write;
    assign reference_addr0[b]   = u_reference.g_bank[b].u_sram.port0_addr;
    assign mutant_addr0[b]      = u_mutant.g_bank[b].u_sram.port0_addr;
    assign reference_wdata0[b]  = u_reference.g_bank[b].u_sram.port0_wdata;
    assign mutant_wdata0[b]     = u_mutant.g_bank[b].u_sram.port0_wdata;
    assign reference_enable1[b] = u_reference.g_bank[b].u_sram.port1_enable;
    assign mutant_enable1[b]    = u_mutant.g_bank[b].u_sram.port1_enable;
    assign reference_addr1[b]   = u_reference.g_bank[b].u_sram.port1_addr;
    assign mutant_addr1[b]      = u_mutant.g_bank[b].u_sram.port1_addr;
  end

  always_comb begin
    a_same_write0_bank0: assert (mutant_write0[0] == reference_write0[0]
                                 && (!reference_write0[0]
                                     || (mutant_addr0[0] == reference_addr0[0]
                                         && mutant_wdata0[0] == reference_wdata0[0])));
    a_same_write0_bank1: assert (mutant_write0[1] == reference_write0[1]
                                 && (!reference_write0[1]
                                     || (mutant_addr0[1] == reference_addr0[1]
                                         && mutant_wdata0[1] == reference_wdata0[1])));
    a_same_port1_bank0:  assert (mutant_enable1[0] == reference_enable1[0]
                                 && (!reference_enable1[0] || mutant_addr1[0] == reference_addr1[0]));
    a_same_port1_bank1:  assert (mutant_enable1[1] == reference_enable1[1]
                                 && (!reference_enable1[1] || mutant_addr1[1] == reference_addr1[1]));
  end

endmodule
