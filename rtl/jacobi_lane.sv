// ============================================================================
// jacobi_lane.sv
// One complex Jacobi rotation lane
// ============================================================================

module jacobi_lane #(
  parameter int WIDTH      = 22,
  parameter int ITERATIONS = 14,
  parameter int TAG_BITS   = 12,
  parameter bit HOLD_PHASE = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Pair elements, taken at the first cycle of a step, and the angle's
  // input, taken once the phase is out
  input  logic                    load,
  input  logic                    angle_load,
  input  logic signed [WIDTH-1:0] app_in,
  input  logic signed [WIDTH-1:0] aqq_in,
  input  logic signed [WIDTH-1:0] apq_re_in,
  input  logic signed [WIDTH-1:0] apq_im_in,

  // Rotation angles as CORDIC direction bits, 1 for a positive turn
  output logic [ITERATIONS-1:0]   theta_directions,
  input  logic [ITERATIONS-1:0]   other_directions,

  // New pair elements, valid from cycle 18 of the step
  output logic signed [WIDTH-1:0] app_out,
  output logic signed [WIDTH-1:0] aqq_out,
  output logic signed [WIDTH-1:0] apq_re_out,
  output logic signed [WIDTH-1:0] apq_im_out,

  // Rotation of two complex values
  input  logic                    rotate_theta,
  input  logic                    rotate_column,
  input  logic                    rotate_other,
  input  logic [1:0]              rotate_conj,
  input  logic signed [WIDTH-1:0] rotate_a_re,
  input  logic signed [WIDTH-1:0] rotate_a_im,
  input  logic signed [WIDTH-1:0] rotate_b_re,
  input  logic signed [WIDTH-1:0] rotate_b_im,
  input  logic [TAG_BITS-1:0]     rotate_tag,
  output logic signed [WIDTH-1:0] result_a_re,
  output logic signed [WIDTH-1:0] result_a_im,
  output logic signed [WIDTH-1:0] result_b_re,
  output logic signed [WIDTH-1:0] result_b_im,
  output logic [TAG_BITS-1:0]     result_tag
);

  localparam int GUARD        = 3;
  localparam int PHASE_WIDTH  = WIDTH + GUARD;
  localparam int ANGLE_WIDTH  = WIDTH + GUARD + 1;
  localparam int ROTATE_WIDTH = WIDTH + GUARD;

  // ==========================================================================
  // Pair registers and vectoring input
  // ==========================================================================
  // One vectoring pipeline computes the phase of a_pq and then the rotation
  // angle. The angle's load takes the pair words again, which the step
  // writes only at its end, so they keep their values.
  logic signed [WIDTH-1:0]       app;
  logic signed [WIDTH-1:0]       aqq;
  logic                          negative;
  logic signed [WIDTH-1:0]       apq_re_magnitude;
  logic signed [ANGLE_WIDTH-1:0] vector_x;
  logic signed [ANGLE_WIDTH-1:0] vector_y;
  logic                          vector_angle;

  logic signed [ANGLE_WIDTH-1:0] vector_x_out;
  logic signed [ANGLE_WIDTH-1:0] vector_y_out;
  logic                          vector_angle_out;
  logic [ITERATIONS-1:0]         phase_directions;

  // Both inputs of the angle carry the phase unit's gain K, so a_pp - a_qq
  // is scaled by K while the phase vectoring runs.
  logic signed [ANGLE_WIDTH-1:0] difference;
  logic signed [ANGLE_WIDTH-1:0] difference_scaled;
  logic signed [ANGLE_WIDTH-1:0] difference_gain;

  assign apq_re_magnitude = apq_re_in[WIDTH-1] ? -apq_re_in : apq_re_in;

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load || angle_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    app      <= app_in;
    aqq      <= aqq_in;
    negative <= apq_re_in[WIDTH-1];
    if (angle_load) begin
      vector_x     <= vector_x_out <<< 1;
      vector_y     <= difference_gain;
      vector_angle <= 1'b1;
    end else begin
      vector_x     <= ANGLE_WIDTH'(apq_re_magnitude) <<< GUARD;
      vector_y     <= ANGLE_WIDTH'(apq_im_in) <<< GUARD;
      vector_angle <= 1'b0;
    end
  end

  // Loaded since reset
  // Feeds only the vectoring unit's assertion, and is not synthesized.
  logic vector_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid <= 1'b0;
    end else if (load || angle_load) begin
      vector_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Phase of a_pq, then rotation angle
  // ==========================================================================
  always_ff @(posedge clk) begin
    difference <= (ANGLE_WIDTH'(app) - ANGLE_WIDTH'(aqq)) <<< GUARD;
  end

  cordic_gain #(
    .WIDTH     (ANGLE_WIDTH),
    .GAIN      (1),
    .OUT_WIDTH (ANGLE_WIDTH)
  ) u_difference_gain (
    .value  (difference),
    .flip   (1'b0),
    .scaled (difference_scaled)
  );

  always_ff @(posedge clk) begin
    difference_gain <= difference_scaled;
  end

  cordic_vectoring #(
    .WIDTH       (ANGLE_WIDTH),
    .PHASE_WIDTH (PHASE_WIDTH),
    .ITERATIONS  (ITERATIONS),
    .HOLD_PHASE  (HOLD_PHASE)
  ) u_vector (
    .clk              (clk),
    .reset            (reset),
    .valid_in         (vector_valid),
    .angle_in         (vector_angle),
    .x_in             (vector_x),
    .y_in             (vector_y),
    .angle_out        (vector_angle_out),
    .x_out            (vector_x_out),
    .y_out            (vector_y_out),
    .phase_directions (phase_directions),
    .theta_directions (theta_directions)
  );

  logic signed [PHASE_WIDTH-1:0] residual;
  logic signed [ANGLE_WIDTH-1:0] radius;
  logic signed [ANGLE_WIDTH-1:0] angle_residual;

  assign residual       = PHASE_WIDTH'(vector_y_out);
  assign radius         = vector_x_out;
  assign angle_residual = vector_y_out;

  // ==========================================================================
  // New diagonal and pair element
  // ==========================================================================
  // The pair element keeps what the finite angles leave of it, instead of a
  // forced zero, so that the matrix stays consistent with the eigenvectors.
  logic signed [ANGLE_WIDTH+1:0] radius_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ANGLE_WIDTH+1:0] residual_next;
  logic signed [PHASE_WIDTH+1:0] imaginary_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [ANGLE_WIDTH+1:0] radius_scaled;
  // The rounding below drops the low GUARD bits of the pair element's real
  // part and the low GUARD-1 bits of its imaginary part, so they are not
  // registered.
  logic signed [ANGLE_WIDTH+1-GUARD:0] residual_scaled;
  logic signed [PHASE_WIDTH+2-GUARD:0] imaginary_scaled;
  logic signed [ANGLE_WIDTH+2:0] total;
  logic signed [ANGLE_WIDTH+2:0] low_sum;
  logic signed [ANGLE_WIDTH+2:0] high_sum;
  logic signed [ANGLE_WIDTH+1-GUARD:0] real_sum;
  logic signed [PHASE_WIDTH+2-GUARD:0] imaginary_sum;

  cordic_gain #(
    .WIDTH (ANGLE_WIDTH),
    .GAIN  (2)
  ) u_radius_gain (
    .value  (radius),
    .flip   (1'b0),
    .scaled (radius_next)
  );

  cordic_gain #(
    .WIDTH (ANGLE_WIDTH),
    .GAIN  (2)
  ) u_residual_gain (
    .value  (angle_residual),
    .flip   (1'b0),
    .scaled (residual_next)
  );

  cordic_gain #(
    .WIDTH (PHASE_WIDTH),
    .GAIN  (0)
  ) u_imaginary_gain (
    .value  (residual),
    .flip   (negative),
    .scaled (imaginary_next)
  );

  always_ff @(posedge clk) begin
    total           <= (ANGLE_WIDTH+3)'(app) + (ANGLE_WIDTH+3)'(aqq);
    radius_scaled   <= radius_next;
    residual_scaled <= residual_next[ANGLE_WIDTH+1:GUARD];
  end

  // The pipeline's phase residual is gone once the angle reaches its end
  always_ff @(posedge clk) begin
    if (!vector_angle_out) begin
      imaginary_scaled <= imaginary_next[PHASE_WIDTH+1:GUARD-1];
    end
  end

  assign low_sum       = (total <<< GUARD) - (ANGLE_WIDTH+3)'(radius_scaled)
                         + (ANGLE_WIDTH+3)'(1 << GUARD);
  assign high_sum      = (total <<< GUARD) + (ANGLE_WIDTH+3)'(radius_scaled)
                         + (ANGLE_WIDTH+3)'(1 << GUARD);
  assign real_sum      = residual_scaled + (ANGLE_WIDTH+2-GUARD)'(1);
  assign imaginary_sum = imaginary_scaled + (PHASE_WIDTH+3-GUARD)'(1);

  always_ff @(posedge clk) begin
    app_out    <= WIDTH'(low_sum >>> (GUARD + 1));
    aqq_out    <= WIDTH'(high_sum >>> (GUARD + 1));
    apq_re_out <= WIDTH'(real_sum >>> 1);
    apq_im_out <= WIDTH'(imaginary_sum >>> 1);
  end

  // ==========================================================================
  // Rotator
  // ==========================================================================
  // A phase pass turns a and b each by the phase. A theta pass turns the
  // pairs (a_re, b_re) and (a_im, b_im) by the rotation angle. Outputs that
  // land in the conjugate half of the matrix have their sign flipped.
  localparam logic [1:0] SOURCE_PHASE = 2'd0;
  localparam logic [1:0] SOURCE_THETA = 2'd1;
  localparam logic [1:0] SOURCE_OTHER = 2'd2;

  logic signed [WIDTH-1:0] x0;
  logic signed [WIDTH-1:0] y0;
  logic signed [WIDTH-1:0] x1;
  logic signed [WIDTH-1:0] y1;
  logic [1:0]              source;
  logic                    invert;
  logic [3:0]              flips;

  always_comb begin
    if (rotate_theta) begin
      x0     = rotate_a_re;
      y0     = rotate_b_re;
      x1     = rotate_a_im;
      y1     = rotate_b_im;
      source = rotate_other ? SOURCE_OTHER : SOURCE_THETA;
      invert = 1'b0;
      flips  = {rotate_conj[1], rotate_conj[0], 2'b00};
    end else begin
      x0     = rotate_a_re;
      y0     = rotate_a_im;
      x1     = rotate_b_re;
      y1     = rotate_b_im;
      source = SOURCE_PHASE;
      invert = negative ^ rotate_column;
      flips  = {negative ^ rotate_conj[1], negative, negative ^ rotate_conj[0], negative};
    end
  end

  logic signed [WIDTH-1:0] x0_out;
  logic signed [WIDTH-1:0] y0_out;
  logic signed [WIDTH-1:0] x1_out;
  logic signed [WIDTH-1:0] y1_out;
  logic                    result_theta;

  cordic_rotate #(
    .VALUE_WIDTH (WIDTH),
    .GUARD       (GUARD),
    .WIDTH       (ROTATE_WIDTH),
    .ITERATIONS  (ITERATIONS),
    .TAG_BITS    (TAG_BITS + 1)
  ) u_rotate (
    .clk              (clk),
    .x0_in            (x0),
    .y0_in            (y0),
    .x1_in            (x1),
    .y1_in            (y1),
    .source           (source),
    .invert           (invert),
    .flips            (flips),
    .tag_in           ({rotate_theta, rotate_tag}),
    .phase_directions (phase_directions),
    .theta_directions (theta_directions),
    .other_directions (other_directions),
    .x0_out           (x0_out),
    .y0_out           (y0_out),
    .x1_out           (x1_out),
    .y1_out           (y1_out),
    .tag_out          ({result_theta, result_tag})
  );

  always_comb begin
    if (result_theta) begin
      result_a_re = x0_out;
      result_a_im = x1_out;
      result_b_re = y0_out;
      result_b_im = y1_out;
    end else begin
      result_a_re = x0_out;
      result_a_im = y0_out;
      result_b_re = x1_out;
      result_b_im = y1_out;
    end
  end

endmodule
