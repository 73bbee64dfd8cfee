// ============================================================================
// jacobi_solver.sv
// Cyclic complex Jacobi solver for the 4x4 covariance
// ============================================================================

module jacobi_solver
  import jialing_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic [MATRIX_WORDS*MATRIX_BITS-1:0] matrix,
  output logic                                done,
  output logic [8*VECTOR_BITS-1:0]            signal_vector
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int WIDTH           = 22;
  localparam int WORD_GUARD      = 1;
  localparam int EIGEN_WIDTH     = 19;
  localparam int EIGEN_FRACTION  = 17;
  localparam int ITERATIONS      = 14;
  localparam int STEPS_PER_SWEEP = (LANES == 2) ? 3 : 6;
  localparam int NORMAL_BIT      = 16 + WORD_GUARD;
  localparam int OUTPUT_SHIFT    = EIGEN_FRACTION - (VECTOR_BITS - 2);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A rotator pass issued in cycle c is written back at the end of cycle
  // c + PASS_CYCLES - 1. Theta passes can start at ISSUE_THETA because the
  // angle vectoring stays one group ahead of them. The angle enters the
  // shared vectoring pipeline at ANGLE_LOAD, when the phase leaves it.
  localparam int PASS_CYCLES     = (ITERATIONS + 1) / 2 + 2;
  localparam int ISSUE_PHASE     = 1;
  localparam int ISSUE_THETA     = ISSUE_PHASE + PASS_CYCLES;
  localparam int READ_PHASE      = ISSUE_PHASE;
  localparam int READ_THETA      = ISSUE_THETA + 1;
  localparam int ANGLE_LOAD      = ISSUE_PHASE + ITERATIONS / 2;
  localparam int WRITE_PAIR      = ANGLE_LOAD + 3 + ITERATIONS / 2;
  localparam int STEP_LENGTH     = (LANES == 2) ? ISSUE_THETA + 3 * PASS_CYCLES
                                                : ISSUE_THETA + 1 + PASS_CYCLES;
  localparam int DRAIN_LENGTH    = (LANES == 2) ? 1 : READ_THETA + 4 + PASS_CYCLES - STEP_LENGTH;
  localparam int LOOP_LIMIT      = (LANES == 2) ? STEP_LENGTH : STEP_CYCLES;
  localparam int STEP_BITS       = 6;

  typedef enum logic [2:0] {
    IDLE,
    NORMALISE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  localparam logic [1:0] TARGET_WORK   = 2'd0;
  localparam logic [1:0] TARGET_MATRIX = 2'd1;
  localparam logic [1:0] TARGET_EIGEN  = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] target;
    logic [2:0] index_a;
    logic [2:0] index_b;
    logic       write_b;
    logic [1:0] row;
  } tag_t;

  localparam int TAG_BITS = $bits(tag_t);

  // ==========================================================================
  // Control
  // ==========================================================================
  state_t               state;
  logic [STEP_BITS-1:0] step_cycle;
  logic [2:0]           position;
  logic [2:0]           sweep;
  logic                 last_step;
  logic                 gather;
  logic                 angle_load;
  logic                 load;
  logic                 shift_ok;

  assign last_step  = (sweep == 3'(SWEEPS - 1)) && (position == 3'(STEPS_PER_SWEEP - 1));
  assign gather     = (state == RUN) && (step_cycle == '0);
  assign angle_load = (state == RUN) && (step_cycle == STEP_BITS'(ANGLE_LOAD));
  assign load       = (state == IDLE) && start;

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      step_cycle <= '0;
      position   <= '0;
      sweep      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALISE;
          end
        end

        NORMALISE: begin
          step_cycle <= '0;
          position   <= '0;
          sweep      <= '0;
          if (!shift_ok) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (step_cycle == STEP_BITS'(STEP_LENGTH - 1)) begin
            step_cycle <= '0;
            if (last_step) begin
              state <= DRAIN;
            end else if (position == 3'(STEPS_PER_SWEEP - 1)) begin
              position <= '0;
              sweep    <= sweep + 3'd1;
            end else begin
              position <= position + 3'd1;
            end
          end else begin
            step_cycle <= step_cycle + 1'b1;
          end
        end

        DRAIN: begin
          step_cycle <= step_cycle + 1'b1;
          if (step_cycle == STEP_BITS'(DRAIN_LENGTH - 1)) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Loop length
  // The counter feeds only the assertion below, which holds every step from
  // one gather to the next within LOOP_LIMIT. With two lanes a step is longer
  // than STEP_CYCLES, so the two-lane build is held to its own step length.
  logic [STEP_BITS-1:0] loop_cycles;
  logic                 loop_open;

  always_ff @(posedge clk) begin
    if (reset || load) begin
      loop_open   <= 1'b0;
      loop_cycles <= '0;
    end else if (gather) begin
      loop_open   <= 1'b1;
      loop_cycles <= STEP_BITS'(1);
    end else if (loop_cycles != '1) begin
      loop_cycles <= loop_cycles + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
                   !(gather && loop_open) || (loop_cycles <= STEP_BITS'(LOOP_LIMIT)));

  // ==========================================================================
  // Pairs of the step
  // ==========================================================================
  // Rows p, q belong to the first lane. Columns r, s are the second lane's
  // pair, or with one lane the two other indices.
  logic [1:0] pair_p;
  logic [1:0] pair_q;
  logic [1:0] pair_r;
  logic [1:0] pair_s;

  always_comb begin
    pair_p = 2'd0;
    pair_q = 2'd1;
    pair_r = 2'd2;
    pair_s = 2'd3;
    if (LANES == 2) begin
      case (position)
        3'd1: begin
          pair_q = 2'd2;
          pair_r = 2'd1;
        end
        3'd2: begin
          pair_q = 2'd3;
          pair_r = 2'd1;
          pair_s = 2'd2;
        end
        default: ;
      endcase
    end else begin
      case (position)
        3'd1: begin
          pair_p = 2'd2;
          pair_q = 2'd3;
          pair_r = 2'd0;
          pair_s = 2'd1;
        end
        3'd2: begin
          pair_q = 2'd2;
          pair_r = 2'd1;
        end
        3'd3: begin
          pair_p = 2'd1;
          pair_q = 2'd3;
          pair_r = 2'd0;
          pair_s = 2'd2;
        end
        3'd4: begin
          pair_q = 2'd3;
          pair_r = 2'd1;
          pair_s = 2'd2;
        end
        3'd5: begin
          pair_p = 2'd1;
          pair_q = 2'd2;
          pair_r = 2'd0;
          pair_s = 2'd3;
        end
        default: ;
      endcase
    end
  end

  function automatic logic [2:0] off_index(input logic [1:0] i, input logic [1:0] j);
    logic [3:0] both;
    both = (i < j) ? {i, j} : {j, i};
    case (both)
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  // ==========================================================================
  // Matrix, work block and eigenvector registers
  // ==========================================================================
  logic signed [WIDTH-1:0]       diag      [4];
  logic signed [WIDTH-1:0]       off_re    [6];
  logic signed [WIDTH-1:0]       off_im    [6];
  logic signed [WIDTH-1:0]       work_re   [4];
  logic signed [WIDTH-1:0]       work_im   [4];
  logic signed [EIGEN_WIDTH-1:0] eigen_re  [4][4];
  logic signed [EIGEN_WIDTH-1:0] eigen_im  [4][4];

  // Normalise
  logic [15:0] word_small;
  logic [15:0] word_zero;

  for (genvar k = 0; k < 4; k++) begin : g_diag_check
    assign word_small[k] = (diag[k][WIDTH-1:NORMAL_BIT] == '0)
                         || (diag[k][WIDTH-1:NORMAL_BIT] == '1);
    assign word_zero[k]  = (diag[k] == '0);
  end

  for (genvar k = 0; k < 6; k++) begin : g_off_check
    assign word_small[4+2*k] = (off_re[k][WIDTH-1:NORMAL_BIT] == '0)
                             || (off_re[k][WIDTH-1:NORMAL_BIT] == '1);
    assign word_small[5+2*k] = (off_im[k][WIDTH-1:NORMAL_BIT] == '0)
                             || (off_im[k][WIDTH-1:NORMAL_BIT] == '1);
    assign word_zero[4+2*k]  = (off_re[k] == '0);
    assign word_zero[5+2*k]  = (off_im[k] == '0);
  end

  assign shift_ok = (word_small == '1) && (word_zero != '1);

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [ITERATIONS-1:0]   theta_directions [2];
  logic signed [WIDTH-1:0] pair_app         [2];
  logic signed [WIDTH-1:0] pair_aqq         [2];
  logic signed [WIDTH-1:0] pair_apq_re      [2];
  logic signed [WIDTH-1:0] pair_apq_im      [2];

  logic                    issue            [2];
  logic                    issue_theta      [2];
  logic                    issue_column     [2];
  logic                    issue_other      [2];
  logic [1:0]              issue_conj       [2];
  logic [1:0]              issue_a          [2];
  logic [1:0]              issue_b          [2];
  tag_t                    issue_tag        [2];

  logic                    read             [2];
  logic                    read_theta       [2];
  logic [1:0]              read_row         [2];

  logic                    eigen_theta      [2];
  logic signed [WIDTH-1:0] eigen_a_re       [2];
  logic signed [WIDTH-1:0] eigen_a_im       [2];
  logic signed [WIDTH-1:0] eigen_b_re       [2];
  logic signed [WIDTH-1:0] eigen_b_im       [2];
  tag_t                    eigen_tag        [2];

  logic signed [WIDTH-1:0] result_a_re      [2];
  logic signed [WIDTH-1:0] result_a_im      [2];
  logic signed [WIDTH-1:0] result_b_re      [2];
  logic signed [WIDTH-1:0] result_b_im      [2];
  tag_t                    result_tag       [2];

  logic [1:0]              lane_p           [2];
  logic [1:0]              lane_q           [2];

  assign lane_p[0] = pair_p;
  assign lane_q[0] = pair_q;
  assign lane_p[1] = pair_r;
  assign lane_q[1] = pair_s;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      logic signed [WIDTH-1:0] rotate_a_re;
      logic signed [WIDTH-1:0] rotate_a_im;
      logic signed [WIDTH-1:0] rotate_b_re;
      logic signed [WIDTH-1:0] rotate_b_im;
      logic                    rotate_theta;
      logic                    rotate_column;
      logic                    rotate_other;
      logic [1:0]              rotate_conj;
      tag_t                    rotate_tag;
      logic [ITERATIONS-1:0]   other_directions;
      logic [TAG_BITS-1:0]     result_bits;

      // Operands
      always_comb begin
        if (issue[lane]) begin
          rotate_a_re   = work_re[issue_a[lane]];
          rotate_a_im   = work_im[issue_a[lane]];
          rotate_b_re   = work_re[issue_b[lane]];
          rotate_b_im   = work_im[issue_b[lane]];
          rotate_theta  = issue_theta[lane];
          rotate_column = issue_column[lane];
          rotate_other  = issue_other[lane];
          rotate_conj   = issue_conj[lane];
          rotate_tag    = issue_tag[lane];
        end else begin
          rotate_a_re   = eigen_a_re[lane];
          rotate_a_im   = eigen_a_im[lane];
          rotate_b_re   = eigen_b_re[lane];
          rotate_b_im   = eigen_b_im[lane];
          rotate_theta  = eigen_theta[lane];
          rotate_column = 1'b1;
          rotate_other  = 1'b0;
          rotate_conj   = 2'b00;
          rotate_tag    = eigen_tag[lane];
        end
      end

      if (LANES == 2) begin : g_other
        assign other_directions = theta_directions[1 - lane];
      end else begin : g_alone
        // Never selected with one lane
        assign other_directions = theta_directions[lane];
      end

      jacobi_lane #(
        .WIDTH      (WIDTH),
        .ITERATIONS (ITERATIONS),
        .TAG_BITS   (TAG_BITS),
        .HOLD_PHASE (LANES == 2)
      ) u_lane (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .load             (gather),
        .angle_load       (angle_load),
        .app_in           (diag[lane_p[lane]]),
        .aqq_in           (diag[lane_q[lane]]),
        .apq_re_in        (off_re[off_index(lane_p[lane], lane_q[lane])]),
        .apq_im_in        (off_im[off_index(lane_p[lane], lane_q[lane])]),
        .theta_directions (theta_directions[lane]),
        .other_directions (other_directions),
        .app_out          (pair_app[lane]),
        .aqq_out          (pair_aqq[lane]),
        .apq_re_out       (pair_apq_re[lane]),
        .apq_im_out       (pair_apq_im[lane]),
        .rotate_theta     (rotate_theta),
        .rotate_column    (rotate_column),
        .rotate_other     (rotate_other),
        .rotate_conj      (rotate_conj),
        .rotate_a_re      (rotate_a_re),
        .rotate_a_im      (rotate_a_im),
        .rotate_b_re      (rotate_b_re),
        .rotate_b_im      (rotate_b_im),
        .rotate_tag       (rotate_tag),
        .result_a_re      (result_a_re[lane]),
        .result_a_im      (result_a_im[lane]),
        .result_b_re      (result_b_re[lane]),
        .result_b_im      (result_b_im[lane]),
        .result_tag       (result_bits)
      );

      assign result_tag[lane] = result_bits;
    end else begin : g_unused
      assign theta_directions[lane] = '0;
      assign pair_app[lane]         = '0;
      assign pair_aqq[lane]         = '0;
      assign pair_apq_re[lane]      = '0;
      assign pair_apq_im[lane]      = '0;
      assign result_a_re[lane]      = '0;
      assign result_a_im[lane]      = '0;
      assign result_b_re[lane]      = '0;
      assign result_b_im[lane]      = '0;
      assign result_tag[lane]       = '0;
    end
  end

  // ==========================================================================
  // Issue schedule
  // ==========================================================================
  // Cycle numbers count from the gather at cycle 0. Phase directions come
  // two a cycle from cycle 1 to 7 and theta directions from cycle 8 to 14.
  function automatic tag_t work_tag(input logic [1:0] a, input logic [1:0] b, input logic both);
    tag_t tag;
    tag         = '0;
    tag.valid   = 1'b1;
    tag.target  = TARGET_WORK;
    tag.index_a = {1'b0, a};
    tag.index_b = {1'b0, b};
    tag.write_b = both;
    return tag;
  endfunction

  function automatic tag_t matrix_tag(input logic [2:0] a, input logic [2:0] b);
    tag_t tag;
    tag         = '0;
    tag.valid   = 1'b1;
    tag.target  = TARGET_MATRIX;
    tag.index_a = a;
    tag.index_b = b;
    tag.write_b = 1'b1;
    return tag;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      issue[lane]        = 1'b0;
      issue_theta[lane]  = 1'b0;
      issue_column[lane] = 1'b0;
      issue_other[lane]  = 1'b0;
      issue_conj[lane]   = 2'b00;
      issue_a[lane]      = 2'd0;
      issue_b[lane]      = 2'd0;
      issue_tag[lane]    = '0;
      read[lane]         = 1'b0;
      read_theta[lane]   = 1'b0;
      read_row[lane]     = 2'd0;
    end

    if (state == RUN) begin
      // Row phase of the first lane on (q, r) and (q, s)
      if (step_cycle == STEP_BITS'(ISSUE_PHASE)) begin
        issue[0]     = 1'b1;
        issue_a[0]   = 2'd2;
        issue_b[0]   = 2'd3;
        issue_tag[0] = work_tag(2'd2, 2'd3, 1'b1);
      end

      // Eigenvector rows, phase then theta, in every lane
      for (int lane = 0; lane < LANES; lane++) begin
        if (step_cycle >= STEP_BITS'(READ_PHASE) && step_cycle < STEP_BITS'(READ_PHASE + 4)) begin
          read[lane]     = 1'b1;
          read_row[lane] = 2'(step_cycle - STEP_BITS'(READ_PHASE));
        end
        if (step_cycle >= STEP_BITS'(READ_THETA) && step_cycle < STEP_BITS'(READ_THETA + 4)) begin
          read[lane]       = 1'b1;
          read_theta[lane] = 1'b1;
          read_row[lane]   = 2'(step_cycle - STEP_BITS'(READ_THETA));
        end
      end

      if (LANES == 2) begin
        // Column phase of the second lane on (p, s), then on (q, s)
        if (step_cycle == STEP_BITS'(ISSUE_PHASE) || step_cycle == STEP_BITS'(ISSUE_THETA)) begin
          issue[1]        = 1'b1;
          issue_column[1] = 1'b1;
          issue_a[1]      = (step_cycle == STEP_BITS'(ISSUE_PHASE)) ? 2'd1 : 2'd3;
          issue_b[1]      = issue_a[1];
          issue_tag[1]    = work_tag(issue_a[1], issue_a[1], 1'b0);
        end

        // First-side theta on column r, then on column s
        if (step_cycle == STEP_BITS'(ISSUE_THETA)) begin
          issue[0]       = 1'b1;
          issue_theta[0] = 1'b1;
          issue_a[0]     = 2'd0;
          issue_b[0]     = 2'd2;
          issue_tag[0]   = work_tag(2'd0, 2'd2, 1'b1);
        end
        if (step_cycle == STEP_BITS'(ISSUE_THETA + PASS_CYCLES)) begin
          issue[1]       = 1'b1;
          issue_theta[1] = 1'b1;
          issue_other[1] = 1'b1;
          issue_a[1]     = 2'd1;
          issue_b[1]     = 2'd3;
          issue_tag[1]   = work_tag(2'd1, 2'd3, 1'b1);
        end

        // Second-side theta on rows p and q, written to the matrix
        if (step_cycle == STEP_BITS'(ISSUE_THETA + 2 * PASS_CYCLES)) begin
          issue[0]       = 1'b1;
          issue_theta[0] = 1'b1;
          issue_other[0] = 1'b1;
          issue_a[0]     = 2'd0;
          issue_b[0]     = 2'd1;
          issue_conj[0]  = {pair_p > pair_s, pair_p > pair_r};
          issue_tag[0]   = matrix_tag(off_index(pair_p, pair_r), off_index(pair_p, pair_s));
          issue[1]       = 1'b1;
          issue_theta[1] = 1'b1;
          issue_a[1]     = 2'd2;
          issue_b[1]     = 2'd3;
          issue_conj[1]  = {pair_q > pair_s, pair_q > pair_r};
          issue_tag[1]   = matrix_tag(off_index(pair_q, pair_r), off_index(pair_q, pair_s));
        end
      end else begin
        // Theta on columns r and s, written to the matrix
        if (step_cycle == STEP_BITS'(ISSUE_THETA)) begin
          issue[0]       = 1'b1;
          issue_theta[0] = 1'b1;
          issue_a[0]     = 2'd0;
          issue_b[0]     = 2'd2;
          issue_conj[0]  = {pair_q > pair_r, pair_p > pair_r};
          issue_tag[0]   = matrix_tag(off_index(pair_p, pair_r), off_index(pair_q, pair_r));
        end
        if (step_cycle == STEP_BITS'(ISSUE_THETA + 1)) begin
          issue[0]       = 1'b1;
          issue_theta[0] = 1'b1;
          issue_a[0]     = 2'd1;
          issue_b[0]     = 2'd3;
          issue_conj[0]  = {pair_q > pair_s, pair_p > pair_s};
          issue_tag[0]   = matrix_tag(off_index(pair_p, pair_s), off_index(pair_q, pair_s));
        end
      end
    end
  end

  // Eigenvector operands, read one cycle ahead of their pass
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic       operand_clk;
    logic       operand_valid;
    logic [1:0] operand_row;
    logic       operand_write_b;
    logic [2:0] operand_index_a;
    logic [2:0] operand_index_b;

    always_ff @(posedge clk) begin
      if (reset || load) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= read[lane];
      end
    end

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (read[lane]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      eigen_theta[lane] <= read_theta[lane];
      operand_row       <= read_row[lane];
      operand_write_b   <= read_theta[lane];
      operand_index_a   <= {1'b0, read_theta[lane] ? lane_p[lane] : lane_q[lane]};
      operand_index_b   <= {1'b0, lane_q[lane]};
      eigen_a_re[lane]  <= WIDTH'(eigen_re[read_row[lane]][read_theta[lane] ? lane_p[lane] : lane_q[lane]]);
      eigen_a_im[lane]  <= WIDTH'(eigen_im[read_row[lane]][read_theta[lane] ? lane_p[lane] : lane_q[lane]]);
      eigen_b_re[lane]  <= WIDTH'(eigen_re[read_row[lane]][lane_q[lane]]);
      eigen_b_im[lane]  <= WIDTH'(eigen_im[read_row[lane]][lane_q[lane]]);
    end

    always_comb begin
      eigen_tag[lane]         = '0;
      eigen_tag[lane].valid   = operand_valid;
      eigen_tag[lane].target  = TARGET_EIGEN;
      eigen_tag[lane].index_a = operand_index_a;
      eigen_tag[lane].index_b = operand_index_b;
      eigen_tag[lane].write_b = operand_write_b;
      eigen_tag[lane].row     = operand_row;
    end
  end

  // ==========================================================================
  // Register banks
  // ==========================================================================
  // Every word has its own clock gate, opened exactly in the cycles that
  // write it, so the words need no hold path.
  logic write_pair;
  logic normalise_shift;
  logic matrix_open;

  assign write_pair      = (state == RUN) && (step_cycle == STEP_BITS'(WRITE_PAIR));
  assign normalise_shift = (state == NORMALISE) && shift_ok;
  assign matrix_open     = !load && (state != NORMALISE);

  logic                    to_matrix [2];
  logic                    to_work   [2];
  logic                    to_eigen  [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      to_matrix[lane] = (lane < LANES) && result_tag[lane].valid && (result_tag[lane].target == TARGET_MATRIX);
      to_work[lane]   = (lane < LANES) && result_tag[lane].valid && (result_tag[lane].target == TARGET_WORK);
      to_eigen[lane]  = (lane < LANES) && result_tag[lane].valid && (result_tag[lane].target == TARGET_EIGEN);
    end
  end

  // --------------------------------------------------------------------------
  // Matrix
  // --------------------------------------------------------------------------
  function automatic logic signed [WIDTH-1:0] input_word(input int k);
    return WIDTH'($signed(matrix[MATRIX_BITS*k +: MATRIX_BITS])) <<< WORD_GUARD;
  endfunction

  logic                    diag_write  [4];
  logic signed [WIDTH-1:0] diag_next   [4];
  logic                    off_write   [6];
  logic signed [WIDTH-1:0] off_re_next [6];
  logic signed [WIDTH-1:0] off_im_next [6];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      diag_write[k] = load || normalise_shift;
      diag_next[k]  = pair_app[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_p[lane] == 2'(k)) begin
          diag_write[k] = diag_write[k] || write_pair;
          diag_next[k]  = pair_app[lane];
        end
        if (lane_q[lane] == 2'(k)) begin
          diag_write[k] = diag_write[k] || write_pair;
          diag_next[k]  = pair_aqq[lane];
        end
      end
      if (state == NORMALISE) begin
        diag_next[k] = diag[k] <<< 1;
      end
      if (load) begin
        diag_next[k] = input_word(k);
      end
    end

    for (int k = 0; k < 6; k++) begin
      off_write[k]   = load || normalise_shift;
      off_re_next[k] = pair_apq_re[0];
      off_im_next[k] = pair_apq_im[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (off_index(lane_p[lane], lane_q[lane]) == 3'(k)) begin
          off_write[k]   = off_write[k] || write_pair;
          off_re_next[k] = pair_apq_re[lane];
          off_im_next[k] = pair_apq_im[lane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (to_matrix[lane] && result_tag[lane].index_a == 3'(k)) begin
          off_write[k]   = off_write[k] || matrix_open;
          off_re_next[k] = result_a_re[lane];
          off_im_next[k] = result_a_im[lane];
        end
        if (to_matrix[lane] && result_tag[lane].index_b == 3'(k)) begin
          off_write[k]   = off_write[k] || matrix_open;
          off_re_next[k] = result_b_re[lane];
          off_im_next[k] = result_b_im[lane];
        end
      end
      if (state == NORMALISE) begin
        off_re_next[k] = off_re[k] <<< 1;
        off_im_next[k] = off_im[k] <<< 1;
      end
      if (load) begin
        off_re_next[k] = input_word(4 + 2 * k);
        off_im_next[k] = input_word(5 + 2 * k);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_diag
    logic                    diag_clk;
    logic signed [WIDTH-1:0] diag_word;

    clock_gate u_diag_gate (
      .clk         (clk),
      .enable      (diag_write[k]),
      .test_enable (scan_en),
      .gated_clk   (diag_clk)
    );

    always_ff @(posedge diag_clk) begin
      diag_word <= diag_next[k];
    end

    assign diag[k] = diag_word;
  end

  for (genvar k = 0; k < 6; k++) begin : g_off
    logic                    off_clk;
    logic signed [WIDTH-1:0] off_re_word;
    logic signed [WIDTH-1:0] off_im_word;

    clock_gate u_off_gate (
      .clk         (clk),
      .enable      (off_write[k]),
      .test_enable (scan_en),
      .gated_clk   (off_clk)
    );

    always_ff @(posedge off_clk) begin
      off_re_word <= off_re_next[k];
      off_im_word <= off_im_next[k];
    end

    assign off_re[k] = off_re_word;
    assign off_im[k] = off_im_word;
  end

  // --------------------------------------------------------------------------
  // Work block
  // --------------------------------------------------------------------------
  // Entry 2 * row + column holds A(row, column) for rows p, q and columns
  // r, s, conjugated where it is stored as A(column, row).
  logic [1:0]              work_row     [4];
  logic [1:0]              work_column  [4];
  logic                    work_write   [4];
  logic signed [WIDTH-1:0] work_re_next [4];
  logic signed [WIDTH-1:0] work_im_next [4];

  assign work_row[0]    = pair_p;
  assign work_row[1]    = pair_p;
  assign work_row[2]    = pair_q;
  assign work_row[3]    = pair_q;
  assign work_column[0] = pair_r;
  assign work_column[1] = pair_s;
  assign work_column[2] = pair_r;
  assign work_column[3] = pair_s;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      work_write[e]   = gather;
      work_re_next[e] = result_a_re[0];
      work_im_next[e] = result_a_im[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (to_work[lane] && result_tag[lane].index_a[1:0] == 2'(e)) begin
          work_write[e]   = 1'b1;
          work_re_next[e] = result_a_re[lane];
          work_im_next[e] = result_a_im[lane];
        end
        if (to_work[lane] && result_tag[lane].write_b && result_tag[lane].index_b[1:0] == 2'(e)) begin
          work_write[e]   = 1'b1;
          work_re_next[e] = result_b_re[lane];
          work_im_next[e] = result_b_im[lane];
        end
      end
      if (gather) begin
        work_re_next[e] = off_re[off_index(work_row[e], work_column[e])];
        if (work_row[e] > work_column[e]) begin
          work_im_next[e] = -off_im[off_index(work_row[e], work_column[e])];
        end else begin
          work_im_next[e] = off_im[off_index(work_row[e], work_column[e])];
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_work
    logic                    work_clk;
    logic signed [WIDTH-1:0] work_re_word;
    logic signed [WIDTH-1:0] work_im_word;

    clock_gate u_work_gate (
      .clk         (clk),
      .enable      (work_write[e]),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work_re_word <= work_re_next[e];
      work_im_word <= work_im_next[e];
    end

    assign work_re[e] = work_re_word;
    assign work_im[e] = work_im_word;
  end

  // --------------------------------------------------------------------------
  // Eigenvectors
  // --------------------------------------------------------------------------
  logic                          eigen_write   [4][4];
  logic signed [EIGEN_WIDTH-1:0] eigen_re_next [4][4];
  logic signed [EIGEN_WIDTH-1:0] eigen_im_next [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        eigen_write[row][column]   = load;
        eigen_re_next[row][column] = EIGEN_WIDTH'(result_a_re[0]);
        eigen_im_next[row][column] = EIGEN_WIDTH'(result_a_im[0]);
        for (int lane = 0; lane < LANES; lane++) begin
          if (to_eigen[lane] && result_tag[lane].row == 2'(row)) begin
            if (result_tag[lane].index_a[1:0] == 2'(column)) begin
              eigen_write[row][column]   = 1'b1;
              eigen_re_next[row][column] = EIGEN_WIDTH'(result_a_re[lane]);
              eigen_im_next[row][column] = EIGEN_WIDTH'(result_a_im[lane]);
            end
            if (result_tag[lane].write_b && result_tag[lane].index_b[1:0] == 2'(column)) begin
              eigen_write[row][column]   = 1'b1;
              eigen_re_next[row][column] = EIGEN_WIDTH'(result_b_re[lane]);
              eigen_im_next[row][column] = EIGEN_WIDTH'(result_b_im[lane]);
            end
          end
        end
        if (load) begin
          eigen_re_next[row][column] = (row == column) ? EIGEN_WIDTH'(1 << EIGEN_FRACTION) : '0;
          eigen_im_next[row][column] = '0;
        end
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_eigen_row
    for (genvar column = 0; column < 4; column++) begin : g_eigen_column
      logic                          eigen_clk;
      logic signed [EIGEN_WIDTH-1:0] eigen_re_word;
      logic signed [EIGEN_WIDTH-1:0] eigen_im_word;

      clock_gate u_eigen_gate (
        .clk         (clk),
        .enable      (eigen_write[row][column]),
        .test_enable (scan_en),
        .gated_clk   (eigen_clk)
      );

      always_ff @(posedge eigen_clk) begin
        eigen_re_word <= eigen_re_next[row][column];
        eigen_im_word <= eigen_im_next[row][column];
      end

      assign eigen_re[row][column] = eigen_re_word;
      assign eigen_im[row][column] = eigen_im_word;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Signal eigenvector
  // ==========================================================================
  // The diagonal is final from the pair write of the last step, so the
  // choice is registered during the drain and read in FINISH.
  logic [1:0] best_next;
  logic [1:0] best;

  always_comb begin
    best_next = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (diag[k] > diag[best_next]) begin
        best_next = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    best <= best_next;
  end

  function automatic logic [VECTOR_BITS-1:0] output_word(input logic signed [EIGEN_WIDTH-1:0] value);
    logic signed [EIGEN_WIDTH-1:0] rounded;
    rounded = (value + EIGEN_WIDTH'(1 << (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT;
    if (rounded > EIGEN_WIDTH'((1 << (VECTOR_BITS - 1)) - 1)) begin
      return {1'b0, {(VECTOR_BITS - 1){1'b1}}};
    end else if (rounded < -EIGEN_WIDTH'(1 << (VECTOR_BITS - 1))) begin
      return {1'b1, {(VECTOR_BITS - 1){1'b0}}};
    end else begin
      return rounded[VECTOR_BITS-1:0];
    end
  endfunction

  always_ff @(posedge output_clk) begin
    if (reset) begin
      signal_vector <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        signal_vector[2*VECTOR_BITS*k +: VECTOR_BITS]               <= output_word(eigen_re[k][best]);
        signal_vector[2*VECTOR_BITS*k + VECTOR_BITS +: VECTOR_BITS] <= output_word(eigen_im[k][best]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH);
    end
  end

endmodule
