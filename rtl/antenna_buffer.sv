// ============================================================================
// antenna_buffer.sv
// Segment accumulator and read port for one antenna
// ============================================================================

module antenna_buffer
  import jialing_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                acc_valid,
  input  logic                acc_bank,
  input  logic [TAP_BITS-1:0] acc_addr,
  input  logic [2:0]          acc_segment,
  input  logic [31:0]         acc_data,

  input  logic                rd_en,
  input  logic                rd_bank,
  input  logic [TAP_BITS-1:0] rd_addr,

  output logic [31:0]         bus_data,
  output logic                sum_valid,
  output logic                sum_bank,
  output logic [TAP_BITS-1:0] sum_addr,
  output logic [1:0]          clipped
);

  // ==========================================================================
  // Request stage
  // ==========================================================================
  // Local copy of the accumulate stream, which drives the port 1 read
  logic                request_valid;
  logic                request_bank;
  logic [TAP_BITS-1:0] request_addr;
  logic [2:0]          request_segment;
  logic [31:0]         request_data;
  logic [1:0]          request_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank    <= acc_bank;
    request_addr    <= acc_addr;
    request_segment <= acc_segment;
    request_data    <= acc_data;
  end

  // Segment 0 overwrites without reading
  assign request_read[0] = request_valid & (request_segment != 3'd0) & ~request_bank;
  assign request_read[1] = request_valid & (request_segment != 3'd0) & request_bank;

  // ==========================================================================
  // Fetch stage
  // ==========================================================================
  logic                fetch_valid;
  logic                fetch_bank;
  logic [TAP_BITS-1:0] fetch_addr;
  logic                fetch_first;
  logic                fetch_last;
  logic [31:0]         fetch_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank  <= request_bank;
    fetch_addr  <= request_addr;
    fetch_first <= request_segment == 3'd0;
    fetch_last  <= request_segment == 3'(SEGMENTS - 1);
    fetch_data  <= request_data;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic                write_valid;
  logic                write_bank;
  logic [TAP_BITS-1:0] write_addr;
  logic [31:0]         write_data;

  logic                read_valid;
  logic                read_bank;
  logic [TAP_BITS-1:0] read_addr;

  logic [31:0]         port0_rdata   [2];
  logic [31:0]         port1_rdata   [2];
  logic [31:0]         capture0      [2];
  logic [31:0]         capture1      [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic port0_write;
    logic port0_read;

    // The accumulator write wins port 0; the solver never reads a bank
    // that is being written, which the assertion below checks.
    assign port0_write = write_valid & (write_bank == 1'(b));
    assign port0_read  = read_valid & (read_bank == 1'(b));

    sram_512x32 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .port0_enable (port0_write | port0_read),
      .port0_write  (port0_write),
      .port0_addr   (port0_write ? write_addr : read_addr),
      .port0_wdata  (write_data),
      .port0_rdata  (port0_rdata[b]),
      .port1_enable (request_read[b]),
      .port1_addr   (request_addr),
      .port1_rdata  (port1_rdata[b])
    );

    // Read data is held only until the next rising edge, so it is
    // captured there with no logic ahead of the register.
    always_ff @(posedge clk) begin
      capture0[b] <= port0_rdata[b];
      capture1[b] <= port1_rdata[b];
    end
  end

  // ==========================================================================
  // Add stage
  // ==========================================================================
  logic                add_valid;
  logic                add_bank;
  logic [TAP_BITS-1:0] add_addr;
  logic                add_first;
  logic                add_last;
  logic [31:0]         add_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_bank  <= fetch_bank;
    add_addr  <= fetch_addr;
    add_first <= fetch_first;
    add_last  <= fetch_last;
    add_data  <= fetch_data;
  end

  // Stored sum, zero for segment 0
  logic [31:0] stored;
  logic [16:0] wide_i;
  logic [16:0] wide_q;
  logic        overflow_i;
  logic        overflow_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  assign stored = add_first ? 32'd0 : (add_bank ? capture1[1] : capture1[0]);

  // I and Q saturate separately
  assign wide_i = {stored[31], stored[31:16]} + {add_data[31], add_data[31:16]};
  assign wide_q = {stored[15], stored[15:0]} + {add_data[15], add_data[15:0]};

  assign overflow_i = wide_i[16] ^ wide_i[15];
  assign overflow_q = wide_q[16] ^ wide_q[15];

  assign sum_i = overflow_i ? {wide_i[16], {15{~wide_i[16]}}} : wide_i[15:0];
  assign sum_q = overflow_q ? {wide_q[16], {15{~wide_q[16]}}} : wide_q[15:0];

  // ==========================================================================
  // Write stage
  // ==========================================================================
  logic write_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_sum   <= 1'b0;
    end else begin
      write_valid <= add_valid;
      write_sum   <= add_valid & add_last;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= add_bank;
    write_addr <= add_addr;
    write_data <= {sum_i, sum_q};
  end

  // Clipped flags, cleared by tap 0 of segment 0
  for (genvar b = 0; b < 2; b++) begin : g_clipped
    always_ff @(posedge clk) begin
      if (reset) begin
        clipped[b] <= 1'b0;
      end else if (add_valid && add_bank == 1'(b)) begin
        if (add_first && add_addr == '0) begin
          clipped[b] <= 1'b0;
        end else if (overflow_i || overflow_q) begin
          clipped[b] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Solver read path
  // ==========================================================================
  logic read_bank_fetch;
  logic read_bank_bus;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank       <= rd_bank;
    read_addr       <= rd_addr;
    read_bank_fetch <= read_bank;
    read_bank_bus   <= read_bank_fetch;
  end

  // ==========================================================================
  // Bus
  // ==========================================================================
  assign sum_valid = write_sum;
  assign sum_bank  = write_bank;
  assign sum_addr  = write_addr;
  assign bus_data  = write_sum ? write_data : (read_bank_bus ? capture0[1] : capture0[0]);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_port0_one_use : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(write_valid && read_valid && write_bank == read_bank));

  a_no_same_address : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(|request_read && write_valid && request_bank == write_bank && request_addr == write_addr));

endmodule
