// ============================================================================
// covariance.sv
// Sixteen-snapshot antenna covariance and phase differences
// ============================================================================

module covariance
  import jialing_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                start,
  input  logic [TAP_BITS-1:0]                 center,

  output logic                                rd_en,
  output logic [TAP_BITS-1:0]                 rd_addr,
  input  logic [127:0]                        bus_q,

  output logic                                done,
  output logic [MATRIX_WORDS*MATRIX_BITS-1:0] matrix,
  output logic [3*PHASE_BITS-1:0]             phases
);

  localparam int SNAPSHOTS     = 16;
  localparam int PASSES        = 8;
  localparam int PRODUCT_BITS  = 33;
  localparam int SUM_BITS      = 37;
  localparam int DIAGONAL_BITS = 36;
  localparam int PAIR_BITS     = 2 * MATRIX_BITS;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FINISH
  } state_t;

  // Passes 0 and 1 form two diagonal terms each, passes 2 to 7 one pair
  function automatic logic [1:0] first_antenna(input logic [2:0] pass);
    case (pass)
      3'd1:    return 2'd2;
      3'd5:    return 2'd1;
      3'd6:    return 2'd1;
      3'd7:    return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] second_antenna(input logic [2:0] pass);
    case (pass)
      3'd0:    return 2'd1;
      3'd1:    return 2'd3;
      3'd2:    return 2'd1;
      3'd3:    return 2'd2;
      3'd5:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [4:0] normalising_shift(input logic [DIAGONAL_BITS-1:0] largest);
    logic [4:0] amount;
    amount = '0;
    for (int b = MATRIX_BITS - 1; b < DIAGONAL_BITS; b++) begin
      if (largest[b]) begin
        amount = 5'(b - MATRIX_BITS + 2);
      end
    end
    return amount;
  endfunction

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  state_t              state;
  logic [TAP_BITS-1:0] first_tap;
  logic [6:0]          read_count;
  logic [2:0]          issue_pass;
  logic                issue_first;
  logic                issue_last;
  logic                phase_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= READ;
        READ:    if (read_count == 7'(PASSES * SNAPSHOTS - 1)) state <= FINISH;
        FINISH:  if (phase_last) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      if (center < TAP_BITS'(8)) begin
        first_tap <= '0;
      end else if (center > TAP_BITS'(TAPS - 8)) begin
        first_tap <= TAP_BITS'(TAPS - SNAPSHOTS);
      end else begin
        first_tap <= center - TAP_BITS'(8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      rd_en      <= 1'b0;
    end else begin
      rd_en <= state == READ;
      if (state == READ) begin
        read_count <= read_count + 1'b1;
      end else begin
        read_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr     <= first_tap + TAP_BITS'(read_count[3:0]);
    issue_pass  <= read_count[6:4];
    issue_first <= read_count[3:0] == '0;
    issue_last  <= read_count[3:0] == 4'(SNAPSHOTS - 1);
  end

  // Tags wait out the read latency
  logic [READ_LATENCY-1:0] tag_valid;
  logic [2:0]              tag_pass  [READ_LATENCY];
  logic [READ_LATENCY-1:0] tag_first;
  logic [READ_LATENCY-1:0] tag_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass[0] <= issue_pass;
    for (int i = 1; i < READ_LATENCY; i++) begin
      tag_pass[i] <= tag_pass[i-1];
    end
    tag_first <= {tag_first[READ_LATENCY-2:0], issue_first};
    tag_last  <= {tag_last[READ_LATENCY-2:0], issue_last};
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================
  logic [2:0]  return_pass;
  logic [1:0]  antenna_p;
  logic [1:0]  antenna_q;
  logic        diagonal;
  logic [15:0] in_phase   [ANTENNAS];
  logic [15:0] quadrature [ANTENNAS];

  assign return_pass = tag_pass[READ_LATENCY-1];
  assign antenna_p   = first_antenna(return_pass);
  assign antenna_q   = second_antenna(return_pass);
  assign diagonal    = return_pass < 3'd2;

  for (genvar k = 0; k < ANTENNAS; k++) begin : g_antenna
    assign in_phase[k]   = bus_q[32*k+16 +: 16];
    assign quadrature[k] = bus_q[32*k +: 16];
  end

  // Off the diagonal the four products are Ip Iq, Qp Qq, Qp Iq and Ip Qq.
  // On it they become Ip Ip, Qp Qp, Iq Iq and Qq Qq.
  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic               operand_valid;
  logic               operand_diagonal;
  logic               operand_first;
  logic               operand_last;
  logic [2:0]         operand_pass;

  always_ff @(posedge clk) begin
    operand_a[0]     <= in_phase[antenna_p];
    operand_b[0]     <= in_phase[diagonal ? antenna_p : antenna_q];
    operand_a[1]     <= quadrature[antenna_p];
    operand_b[1]     <= quadrature[diagonal ? antenna_p : antenna_q];
    operand_a[2]     <= diagonal ? in_phase[antenna_q] : quadrature[antenna_p];
    operand_b[2]     <= in_phase[antenna_q];
    operand_a[3]     <= diagonal ? quadrature[antenna_q] : in_phase[antenna_p];
    operand_b[3]     <= quadrature[antenna_q];
    operand_diagonal <= diagonal;
    operand_first    <= tag_first[READ_LATENCY-1];
    operand_last     <= tag_last[READ_LATENCY-1];
    operand_pass     <= return_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= tag_valid[READ_LATENCY-1];
    end
  end

  // ==========================================================================
  // Products, two stages
  // ==========================================================================
  logic signed [24:0] low_product  [4];
  logic signed [23:0] high_product [4];
  logic               split_valid;
  logic               split_diagonal;
  logic               split_first;
  logic               split_last;
  logic [2:0]         split_pass;

  for (genvar j = 0; j < 4; j++) begin : g_multiplier
    always_ff @(posedge clk) begin
      low_product[j]  <= operand_a[j] * $signed({1'b0, operand_b[j][7:0]});
      high_product[j] <= operand_a[j] * $signed(operand_b[j][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    split_diagonal <= operand_diagonal;
    split_first    <= operand_first;
    split_last     <= operand_last;
    split_pass     <= operand_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= operand_valid;
    end
  end

  logic signed [PRODUCT_BITS-1:0] whole [4];
  logic signed [PRODUCT_BITS-1:0] product_real;
  logic signed [PRODUCT_BITS-1:0] product_imag;
  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic [2:0]                     product_pass;

  for (genvar j = 0; j < 4; j++) begin : g_whole
    assign whole[j] = (PRODUCT_BITS'(high_product[j]) <<< 8) + PRODUCT_BITS'(low_product[j]);
  end

  always_ff @(posedge clk) begin
    product_real  <= whole[0] + whole[1];
    product_imag  <= split_diagonal ? whole[2] + whole[3] : whole[2] - whole[3];
    product_first <= split_first;
    product_last  <= split_last;
    product_pass  <= split_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= split_valid;
    end
  end

  // ==========================================================================
  // Accumulator bank
  // ==========================================================================
  logic                       accumulator_clk;
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;
  logic                       complete;
  logic [2:0]                 complete_pass;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (product_first) begin
      sum_real <= SUM_BITS'(product_real);
      sum_imag <= SUM_BITS'(product_imag);
    end else begin
      sum_real <= sum_real + SUM_BITS'(product_real);
      sum_imag <= sum_imag + SUM_BITS'(product_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else begin
      complete <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    complete_pass <= product_pass;
  end

  // ==========================================================================
  // Normalisation
  // ==========================================================================
  // The first diagonal pass waits in hold until the second one fixes the
  // shift, then it is written one cycle after the second.
  logic signed [SUM_BITS-1:0] hold_real;
  logic signed [SUM_BITS-1:0] hold_imag;
  logic signed [SUM_BITS-1:0] result_real;
  logic signed [SUM_BITS-1:0] result_imag;
  logic                       result_valid;
  logic [2:0]                 result_pass;
  logic [4:0]                 shift;
  logic                       write_valid;
  logic                       write_hold;
  logic [2:0]                 write_pass;

  logic hold_clk;
  logic result_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete && complete_pass == '0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_real <= sum_real;
    hold_imag <= sum_imag;
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_real <= sum_real;
    result_imag <= sum_imag;
    result_pass <= complete_pass;
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_pass == 3'd1) begin
      shift <= normalising_shift(DIAGONAL_BITS'(hold_real | hold_imag | result_real | result_imag));
    end
    write_pass <= result_pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      write_valid  <= 1'b0;
      write_hold   <= 1'b0;
    end else begin
      result_valid <= complete && complete_pass != '0;
      write_valid  <= result_valid;
      write_hold   <= write_valid && write_pass == 3'd1;
    end
  end

  logic signed [SUM_BITS-1:0]    source_real;
  logic signed [SUM_BITS-1:0]    source_imag;
  logic        [MATRIX_BITS-1:0] word_real;
  logic        [MATRIX_BITS-1:0] word_imag;

  assign source_real = write_hold ? hold_real : result_real;
  assign source_imag = write_hold ? hold_imag : result_imag;
  assign word_real   = MATRIX_BITS'(source_real >>> shift);
  assign word_imag   = MATRIX_BITS'(source_imag >>> shift);

  // ==========================================================================
  // Matrix bank, one gated pair of words a pass
  // ==========================================================================
  for (genvar e = 0; e < PASSES; e++) begin : g_pair
    logic                 pair_clk;
    logic                 pair_write;
    logic [PAIR_BITS-1:0] pair_word;

    assign pair_write = (write_valid && write_pass == 3'(e)) || (write_hold && e == 0);

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_write),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_word <= {word_imag, word_real};
    end

    assign matrix[PAIR_BITS*e +: PAIR_BITS] = pair_word;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  // Phase k comes from the pair (k-1, k), written in passes 2, 5 and 7.
  logic                  cordic_start;
  logic                  cordic_done;
  logic [PHASE_BITS-1:0] cordic_phase;
  logic [1:0]            phase_index;

  assign cordic_start = write_valid && (write_pass == 3'd2 || write_pass == 3'd5 || write_pass == 3'd7);
  assign phase_last   = cordic_done && phase_index == 2'd2;

  phase_cordic u_phase_cordic (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .real_part (word_real),
    .imag_part (word_imag),
    .done      (cordic_done),
    .phase     (cordic_phase)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_index <= '0;
    end else if (state == IDLE) begin
      phase_index <= '0;
    end else if (cordic_done) begin
      phase_index <= phase_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phases <= '0;
      done   <= 1'b0;
    end else begin
      done <= phase_last;
      if (cordic_done) begin
        case (phase_index)
          2'd0:    phases[PHASE_BITS-1:0]            <= cordic_phase;
          2'd1:    phases[2*PHASE_BITS-1:PHASE_BITS]   <= cordic_phase;
          default: phases[3*PHASE_BITS-1:2*PHASE_BITS] <= cordic_phase;
        endcase
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_start_when_idle: assert (!start || state == IDLE);
    end
  end

endmodule
