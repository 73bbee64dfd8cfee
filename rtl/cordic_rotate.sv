// ============================================================================
// cordic_rotate.sv
// Two vectors turned by one direction sequence
// ============================================================================

module cordic_rotate #(
  parameter int VALUE_WIDTH = 22,
  parameter int GUARD       = 3,
  parameter int WIDTH       = 25,
  parameter int ITERATIONS  = 14,
  parameter int TAG_BITS    = 8
) (
  input  logic                          clk,

  input  logic signed [VALUE_WIDTH-1:0] x0_in,
  input  logic signed [VALUE_WIDTH-1:0] y0_in,
  input  logic signed [VALUE_WIDTH-1:0] x1_in,
  input  logic signed [VALUE_WIDTH-1:0] y1_in,
  input  logic [1:0]                    source,
  input  logic                          invert,
  input  logic [3:0]                    flips,
  input  logic [TAG_BITS-1:0]           tag_in,

  input  logic [ITERATIONS-1:0]         phase_directions,
  input  logic [ITERATIONS-1:0]         theta_directions,
  input  logic [ITERATIONS-1:0]         other_directions,

  output logic signed [VALUE_WIDTH-1:0] x0_out,
  output logic signed [VALUE_WIDTH-1:0] y0_out,
  output logic signed [VALUE_WIDTH-1:0] x1_out,
  output logic signed [VALUE_WIDTH-1:0] y1_out,
  output logic [TAG_BITS-1:0]           tag_out
);

  localparam int PER_CYCLE = 2;
  localparam int GROUPS    = (ITERATIONS + PER_CYCLE - 1) / PER_CYCLE;

  localparam logic [1:0] SOURCE_PHASE = 2'd0;
  localparam logic [1:0] SOURCE_THETA = 2'd1;

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------
  logic signed [WIDTH-1:0] value_start  [4];
  logic [1:0]              source_start;
  logic                    invert_start;
  logic [3:0]              flips_start;
  logic [TAG_BITS-1:0]     tag_start;

  always_ff @(posedge clk) begin
    value_start[0] <= WIDTH'(x0_in) <<< GUARD;
    value_start[1] <= WIDTH'(y0_in) <<< GUARD;
    value_start[2] <= WIDTH'(x1_in) <<< GUARD;
    value_start[3] <= WIDTH'(y1_in) <<< GUARD;
    source_start   <= source;
    invert_start   <= invert;
    flips_start    <= flips;
    tag_start      <= tag_in;
  end

  // --------------------------------------------------------------------------
  // Micro-rotation groups
  // --------------------------------------------------------------------------
  // Direction bits are picked per group, not at issue, because a rotation
  // may start while the vectoring that produces its later bits is running.
  logic signed [WIDTH-1:0] value_stage  [GROUPS][4];
  logic [1:0]              source_stage [GROUPS];
  logic                    invert_stage [GROUPS];
  logic [3:0]              flips_stage  [GROUPS];
  logic [TAG_BITS-1:0]     tag_stage    [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * PER_CYCLE;
    localparam int LAST  = (FIRST + PER_CYCLE < ITERATIONS) ? FIRST + PER_CYCLE : ITERATIONS;

    logic signed [WIDTH-1:0] value_in     [4];
    logic [1:0]              source_group;
    logic                    invert_group;
    logic [3:0]              flips_group;
    logic [TAG_BITS-1:0]     tag_group;
    logic [ITERATIONS-1:0]   turn;
    logic signed [WIDTH-1:0] value_next   [4];

    if (g == 0) begin : g_first
      assign value_in     = value_start;
      assign source_group = source_start;
      assign invert_group = invert_start;
      assign flips_group  = flips_start;
      assign tag_group    = tag_start;
    end else begin : g_later
      assign value_in     = value_stage[g-1];
      assign source_group = source_stage[g-1];
      assign invert_group = invert_stage[g-1];
      assign flips_group  = flips_stage[g-1];
      assign tag_group    = tag_stage[g-1];
    end

    always_comb begin
      case (source_group)
        SOURCE_PHASE: turn = phase_directions ^ {ITERATIONS{invert_group}};
        SOURCE_THETA: turn = theta_directions;
        default:      turn = other_directions;
      endcase
    end

    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      for (int v = 0; v < 2; v++) begin
        x = value_in[2*v];
        y = value_in[2*v+1];
        for (int i = FIRST; i < LAST; i++) begin
          if (turn[i]) begin
            {x, y} = {x - (y >>> i), y + (x >>> i)};
          end else begin
            {x, y} = {x + (y >>> i), y - (x >>> i)};
          end
        end
        value_next[2*v]   = x;
        value_next[2*v+1] = y;
      end
    end

    always_ff @(posedge clk) begin
      value_stage[g]  <= value_next;
      source_stage[g] <= source_group;
      invert_stage[g] <= invert_group;
      flips_stage[g]  <= flips_group;
      tag_stage[g]    <= tag_group;
    end
  end

  // --------------------------------------------------------------------------
  // Gain compensation
  // --------------------------------------------------------------------------
  logic signed [VALUE_WIDTH-1:0] result [4];

  for (genvar c = 0; c < 4; c++) begin : g_gain
    logic signed [WIDTH+1:0] scaled;

    cordic_gain #(
      .WIDTH (WIDTH),
      .GAIN  (0)
    ) u_gain (
      .value  (value_stage[GROUPS-1][c]),
      .flip   (flips_stage[GROUPS-1][c]),
      .scaled (scaled)
    );

    assign result[c] = VALUE_WIDTH'((scaled + (WIDTH+2)'(1 << (GUARD - 1))) >>> GUARD);
  end

  assign x0_out  = result[0];
  assign y0_out  = result[1];
  assign x1_out  = result[2];
  assign y1_out  = result[3];
  assign tag_out = tag_stage[GROUPS-1];

endmodule
