// ============================================================================
// event_crossing.sv
// Event count from clk_core to clk_axi
// ============================================================================

module event_crossing (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       axi_clk,
  input  logic       axi_reset,
  input  logic       core_event,
  output logic [1:0] axi_count
);

  // Both sides clear while either reset is asserted. Clearing only one side
  // would leave sent and seen apart and count a false event.
  logic       either_reset;
  logic [1:0] sent;
  logic [1:0] seen;

  assign either_reset = core_reset | axi_reset;

  // Core side
  always_ff @(posedge core_clk) begin
    if (either_reset) begin
      sent <= '0;
    end else if (core_event) begin
      sent <= sent + 2'd1;
    end
  end

  // Axi side
  always_ff @(posedge axi_clk) begin
    if (either_reset) begin
      seen <= '0;
    end else begin
      seen <= sent;
    end
  end

  assign axi_count = either_reset ? 2'd0 : sent - seen;

  // At most two clk_core edges fall in one clk_axi cycle
  assert property (@(posedge axi_clk) axi_count != 2'd3);

endmodule
