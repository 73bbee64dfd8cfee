// ============================================================================
// adc_stage.sv
// One register stage of the ADC pass-through
// ============================================================================

// No reset, because the pass-through keeps running while the core is in reset.
module adc_stage #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= d;

endmodule
