// ============================================================================
// cordic_vector.sv
// Phase vectoring of one complex element
// ============================================================================

module cordic_vector #(
  parameter int WIDTH      = 25,
  parameter int ITERATIONS = 14
) (
  input  logic                       clk,
  input  logic signed [WIDTH-1:0]    x_in,
  input  logic signed [WIDTH-1:0]    y_in,
  output logic signed [WIDTH-1:0]    x_out,
  output logic signed [WIDTH-1:0]    y_out,
  output logic [ITERATIONS-1:0]      directions
);

  // Two micro-rotations a cycle, unrolled with fixed shifts
  localparam int PER_CYCLE = 2;
  localparam int GROUPS    = (ITERATIONS + PER_CYCLE - 1) / PER_CYCLE;

  logic signed [WIDTH-1:0] x_stage [GROUPS];
  logic signed [WIDTH-1:0] y_stage [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * PER_CYCLE;
    localparam int LAST  = (FIRST + PER_CYCLE < ITERATIONS) ? FIRST + PER_CYCLE : ITERATIONS;

    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic [LAST-FIRST-1:0]   sign_next;

    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      if (g == 0) begin
        x = x_in;
        y = y_in;
      end else begin
        x = x_stage[g-1];
        y = y_stage[g-1];
      end
      for (int i = FIRST; i < LAST; i++) begin
        sign_next[i-FIRST] = ~y[WIDTH-1];
        if (~y[WIDTH-1]) begin
          {x, y} = {x + (y >>> i), y - (x >>> i)};
        end else begin
          {x, y} = {x - (y >>> i), y + (x >>> i)};
        end
      end
      x_next = x;
      y_next = y;
    end

    always_ff @(posedge clk) begin
      x_stage[g]                 <= x_next;
      y_stage[g]                 <= y_next;
      directions[LAST-1:FIRST]   <= sign_next;
    end
  end

  assign x_out = x_stage[GROUPS-1];
  assign y_out = y_stage[GROUPS-1];

endmodule
