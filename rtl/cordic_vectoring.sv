// ============================================================================
// cordic_vectoring.sv
// Phase and rotation angle vectoring on one pipeline
// ============================================================================

module cordic_vectoring #(
  parameter int WIDTH       = 26,
  parameter int PHASE_WIDTH = 25,
  parameter int ITERATIONS  = 14,
  parameter bit HOLD_PHASE  = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    valid_in,
  input  logic                    angle_in,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  output logic                    angle_out,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic [ITERATIONS-1:0]   phase_directions,
  output logic [ITERATIONS-1:0]   theta_directions
);

  // Group g holds phase micro-rotations 2g and 2g+1, or the double
  // micro-rotations 2g+1 and 2g+2 of the angle, whose step 0 is the fixed
  // 90 degrees. Both shift the cross term by the same amount, so the angle
  // differs only by its scaling terms.
  localparam int PER_CYCLE = 2;
  localparam int GROUPS    = ITERATIONS / PER_CYCLE;

  if (ITERATIONS % PER_CYCLE != 0) begin : g_odd
    $error("cordic_vectoring: ITERATIONS must be even");
  end

  logic signed [WIDTH-1:0]   x_stage     [GROUPS];
  logic signed [WIDTH-1:0]   y_stage     [GROUPS];
  logic                      angle_stage [GROUPS];
  logic                      valid_stage [GROUPS];
  logic [PER_CYCLE-1:0]      sign_stage  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic                    angle_group;
    logic                    valid_group;
    logic [PER_CYCLE-1:0]    sign_next;
    logic                    phase_fits;

    if (g == 0) begin : g_first
      assign angle_group = angle_in;
      assign valid_group = valid_in;
    end else begin : g_later
      assign angle_group = angle_stage[g-1];
      assign valid_group = valid_stage[g-1];
    end

    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      logic signed [WIDTH-1:0] x_cross;
      logic signed [WIDTH-1:0] y_cross;
      logic signed [WIDTH-1:0] x_scale;
      logic signed [WIDTH-1:0] y_scale;
      if (g == 0) begin
        x = x_in;
        y = y_in;
      end else begin
        x = x_stage[g-1];
        y = y_stage[g-1];
      end
      phase_fits = 1'b1;
      for (int s = 0; s < PER_CYCLE; s++) begin
        int i;
        i = g * PER_CYCLE + s;
        x_cross = y >>> i;
        y_cross = x >>> i;
        x_scale = '0;
        y_scale = '0;
        if (angle_group) begin
          x_scale = x >>> (2 * (i + 1));
          y_scale = y >>> (2 * (i + 1));
        end

        // The angle has one step less than the phase
        if (i + 1 >= ITERATIONS && angle_group) begin
          x_scale = '0;
          y_scale = '0;
          x_cross = '0;
          y_cross = '0;
        end

        sign_next[s] = ~y[WIDTH-1];
        if (~y[WIDTH-1]) begin
          {x, y} = {x - x_scale + x_cross, y - y_scale - y_cross};
        end else begin
          {x, y} = {x - x_scale - x_cross, y - y_scale + y_cross};
        end
        phase_fits = phase_fits
                     && ((x[WIDTH-1:PHASE_WIDTH-1] == '0) || (x[WIDTH-1:PHASE_WIDTH-1] == '1))
                     && ((y[WIDTH-1:PHASE_WIDTH-1] == '0) || (y[WIDTH-1:PHASE_WIDTH-1] == '1));
      end
      x_next = x;
      y_next = y;
    end

    always_ff @(posedge clk) begin
      x_stage[g]     <= x_next;
      y_stage[g]     <= y_next;
      angle_stage[g] <= angle_group;
      sign_stage[g]  <= sign_next;
    end

    // The phase is specified PHASE_WIDTH bits wide, never overflowing, so
    // the wider datapath gives the same values. The input registers have no
    // reset, so only data loaded after reset is judged. The valid bits feed
    // nothing else and are not synthesized.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_stage[g] <= 1'b0;
      end else begin
        valid_stage[g] <= valid_group;
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0)
                     !valid_group || angle_group || phase_fits);

    // Phase directions: with one lane the last phase pass has read them
    // before the angle passes this group. A second lane reads them later.
    if (HOLD_PHASE) begin : g_hold
      always_ff @(posedge clk) begin
        if (!angle_group) begin
          phase_directions[PER_CYCLE*g +: PER_CYCLE] <= sign_next;
        end
      end
    end else begin : g_shared
      assign phase_directions[PER_CYCLE*g +: PER_CYCLE] = sign_stage[g];
    end
  end

  // Theta directions
  logic [ITERATIONS-2:0] theta_signs;

  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_sign
    assign theta_signs[i] = sign_stage[i / PER_CYCLE][i % PER_CYCLE];
  end

  assign theta_directions = {theta_signs, 1'b1};

  assign x_out     = x_stage[GROUPS-1];
  assign y_out     = y_stage[GROUPS-1];
  assign angle_out = angle_stage[GROUPS-1];

endmodule
