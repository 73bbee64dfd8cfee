// ============================================================================
// music_scan.sv
// MUSIC azimuth scan with peak interpolation
// ============================================================================

module music_scan
  import jialing_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [8*VECTOR_BITS-1:0]   signal_vector,
  input  logic [15:0]                flat_limit,
  output logic                       done,
  output logic [AZIMUTH_BITS-1:0]    position,
  output logic                       flat
);

  localparam int TABLE_BITS     = 12;
  localparam int SUM_BITS       = 30;
  localparam int ROUND_SHIFT    = 12;
  localparam int ROUNDED_BITS   = SUM_BITS - ROUND_SHIFT;
  localparam int COMPONENT_BITS = 16;
  localparam int MAGNITUDE_BITS = 31;
  localparam int SPECTRUM_BITS  = 19;
  localparam int DIVIDE_BITS    = 21;
  localparam int QUOTIENT_BITS  = 6;
  localparam int FRACTION       = 5;

  localparam logic signed [ROUNDED_BITS-1:0]   COMPONENT_MAX = 32767;
  localparam logic signed [ROUNDED_BITS-1:0]   COMPONENT_MIN = -32767;
  localparam logic signed [COMPONENT_BITS-1:0] LIMIT_HIGH    = 32767;
  localparam logic signed [COMPONENT_BITS-1:0] LIMIT_LOW     = -32767;
  localparam logic [AZIMUTH_BITS-1:0] FLAT_POSITION = AZIMUTH_BITS'(32 << FRACTION);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETUP,
    DIVIDE,
    FINISH
  } state_t;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  state_t     state;
  logic       issuing;
  logic [5:0] issue_bin;
  logic [2:0] issue_phase;
  logic [5:0] track_bin;
  logic [2:0] divide_step;
  logic       spectrum_valid;
  logic       last_spectrum;

  assign last_spectrum = spectrum_valid & (track_bin == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (start) begin
      state <= SCAN;
    end else begin
      case (state)
        SCAN:    state <= last_spectrum ? SETUP : SCAN;
        SETUP:   state <= DIVIDE;
        DIVIDE:  state <= (divide_step == 3'd5) ? FINISH : DIVIDE;
        FINISH:  state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Six phases a bin: elements 1 to 3, real part then imaginary part
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issuing && issue_bin == 6'd63 && issue_phase == 3'd5) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_bin   <= '0;
      issue_phase <= '0;
    end else if (issuing) begin
      issue_phase <= (issue_phase == 3'd5) ? 3'd0 : issue_phase + 3'd1;
      if (issue_phase == 3'd5) begin
        issue_bin <= issue_bin + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      track_bin <= '0;
    end else if (spectrum_valid) begin
      track_bin <= track_bin + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      divide_step <= divide_step + 3'd1;
    end else begin
      divide_step <= '0;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic datapath_clk;
  logic track_clk;
  logic result_clk;
  logic finishing;

  assign finishing = (state == FINISH) & ~start;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (spectrum_valid),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // Operand select
  // ==========================================================================
  logic signed [15:0]           element_real [4];
  logic signed [15:0]           element_imag [4];
  logic [5:0]                   table_index;
  logic [1:0]                   table_element;
  logic [TABLE_BITS-1:0]        cosine;
  logic [TABLE_BITS-1:0]        sine;
  logic                         odd_phase;
  logic                         negative_sine;

  for (genvar k = 0; k < 4; k++) begin : g_element
    assign element_real[k] = signal_vector[32*k +: 16];
    assign element_imag[k] = signal_vector[32*k+16 +: 16];
  end

  // Bins below 32 mirror bins above it with the sine negated
  assign negative_sine = ~issue_bin[5];
  assign table_index   = issue_bin[5] ? {1'b0, issue_bin[4:0]} : 6'd32 - issue_bin;
  assign table_element = issue_phase[2:1] + 2'd1;
  assign odd_phase     = issue_phase[0];

  music_steering u_steering (
    .index   (table_index),
    .element (table_element),
    .cosine  (cosine),
    .sine    (sine)
  );

  logic signed [15:0]           operand_element;
  logic signed [TABLE_BITS-1:0] operand_real;
  logic signed [TABLE_BITS-1:0] operand_imag;
  logic                         operand_first;
  logic                         operand_last;
  logic                         operand_subtract_real;
  logic                         operand_subtract_imag;

  always_ff @(posedge datapath_clk) begin
    operand_element       <= odd_phase ? element_imag[table_element] : element_real[table_element];
    operand_real          <= odd_phase ? sine : cosine;
    operand_imag          <= odd_phase ? cosine : sine;
    operand_first         <= (issue_phase == 3'd0);
    operand_last          <= (issue_phase == 3'd5);
    operand_subtract_real <= odd_phase & negative_sine;
    operand_subtract_imag <= ~odd_phase & ~negative_sine;
  end

  // ==========================================================================
  // Steering products
  // ==========================================================================
  // Each 16 x 12 product is split on the table operand into two 16 x 6
  // halves, which are added in the accumulator.
  logic signed [22:0]             partial_real_low;
  logic signed [21:0]             partial_real_high;
  logic signed [22:0]             partial_imag_low;
  logic signed [21:0]             partial_imag_high;
  logic                           partial_first;
  logic                           partial_last;
  logic                           partial_subtract_real;
  logic                           partial_subtract_imag;

  always_ff @(posedge datapath_clk) begin
    partial_real_low      <= operand_element * $signed({1'b0, operand_real[5:0]});
    partial_real_high     <= operand_element * $signed(operand_real[11:6]);
    partial_imag_low      <= operand_element * $signed({1'b0, operand_imag[5:0]});
    partial_imag_high     <= operand_element * $signed(operand_imag[11:6]);
    partial_first         <= operand_first;
    partial_last          <= operand_last;
    partial_subtract_real <= operand_subtract_real;
    partial_subtract_imag <= operand_subtract_imag;
  end

  // ==========================================================================
  // Bin sums
  // ==========================================================================
  // The sum is z = sum e_k conj(a_k), the conjugate of e^H a, so element 0
  // enters with its own sign in both parts. Element 0 is taken plus one, so
  // the sum carries the rounding half of its final shift.
  logic signed [SUM_BITS-1:0] start_real;
  logic signed [SUM_BITS-1:0] start_imag;
  logic signed [SUM_BITS-1:0] base_real;
  logic signed [SUM_BITS-1:0] base_imag;
  logic signed [SUM_BITS-1:0] high_real;
  logic signed [SUM_BITS-1:0] high_imag;
  logic signed [SUM_BITS-1:0] low_real;
  logic signed [SUM_BITS-1:0] low_imag;
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;

  assign start_real = (SUM_BITS'(element_real[0]) + SUM_BITS'(1)) <<< (TABLE_BITS - 1);
  assign start_imag = (SUM_BITS'(element_imag[0]) + SUM_BITS'(1)) <<< (TABLE_BITS - 1);
  assign base_real  = partial_first ? start_real : sum_real;
  assign base_imag  = partial_first ? start_imag : sum_imag;

  // A subtraction inverts both halves and adds two, so that each sum stays
  // one carry-save add and one carry-propagate add.
  assign high_real = (SUM_BITS'(partial_real_high) <<< 6) ^ {SUM_BITS{partial_subtract_real}};
  assign low_real  = SUM_BITS'(partial_real_low) ^ {SUM_BITS{partial_subtract_real}};
  assign high_imag = (SUM_BITS'(partial_imag_high) <<< 6) ^ {SUM_BITS{partial_subtract_imag}};
  assign low_imag  = SUM_BITS'(partial_imag_low) ^ {SUM_BITS{partial_subtract_imag}};

  always_ff @(posedge datapath_clk) begin
    sum_real <= base_real + high_real + low_real + SUM_BITS'({partial_subtract_real, 1'b0});
    sum_imag <= base_imag + high_imag + low_imag + SUM_BITS'({partial_subtract_imag, 1'b0});
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================
  logic [1:0] valid;
  logic       sum_ready;
  logic       component_ready;
  logic       square_second;

  // Valid flags of the operand and partial stages
  always_ff @(posedge clk) begin
    if (reset | start) begin
      valid           <= '0;
      sum_ready       <= 1'b0;
      component_ready <= 1'b0;
      square_second   <= 1'b0;
    end else begin
      valid           <= {valid[0], issuing};
      sum_ready       <= valid[1] & partial_last;
      component_ready <= sum_ready;
      square_second   <= component_ready;
    end
  end

  logic signed [ROUNDED_BITS-1:0]   rounded_real;
  logic signed [ROUNDED_BITS-1:0]   rounded_imag;
  logic signed [COMPONENT_BITS-1:0] square_operand;
  logic signed [COMPONENT_BITS-1:0] held_imag;

  assign rounded_real = ROUNDED_BITS'(sum_real >>> ROUND_SHIFT);
  assign rounded_imag = ROUNDED_BITS'(sum_imag >>> ROUND_SHIFT);

  // Saturate symmetrically so that the sum of squares stays below 2^31
  function automatic logic signed [COMPONENT_BITS-1:0] saturate(logic signed [ROUNDED_BITS-1:0] value);
    if (value > COMPONENT_MAX) begin
      return LIMIT_HIGH;
    end else if (value < COMPONENT_MIN) begin
      return LIMIT_LOW;
    end
    return value[COMPONENT_BITS-1:0];
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (sum_ready) begin
      square_operand <= saturate(rounded_real);
      held_imag      <= saturate(rounded_imag);
    end else if (component_ready) begin
      square_operand <= held_imag;
    end
  end

  // ==========================================================================
  // Squares
  // ==========================================================================
  logic signed [24:0]       square_low;
  logic signed [23:0]       square_high;
  logic                     square_valid;
  logic                     square_last;
  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic [MAGNITUDE_BITS-1:0] magnitude_base;
  logic                      magnitude_clk;
  logic [SPECTRUM_BITS-1:0] spectrum;

  always_ff @(posedge datapath_clk) begin
    square_low  <= square_operand * $signed({1'b0, square_operand[7:0]});
    square_high <= square_operand * $signed(square_operand[15:8]);
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      square_valid   <= 1'b0;
      square_last    <= 1'b0;
      spectrum_valid <= 1'b0;
    end else begin
      square_valid   <= component_ready | square_second;
      square_last    <= square_second;
      spectrum_valid <= square_valid & square_last;
    end
  end

  assign magnitude_base = square_last ? magnitude : '0;
  assign spectrum   = magnitude[MAGNITUDE_BITS-1 -: SPECTRUM_BITS];

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (square_valid & (start | (state != IDLE))),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= magnitude_base + (MAGNITUDE_BITS'(square_high) << 8) + MAGNITUDE_BITS'(square_low);
  end

  // ==========================================================================
  // Peak, minimum and neighbours
  // ==========================================================================
  logic [SPECTRUM_BITS-1:0] previous;
  logic [SPECTRUM_BITS-1:0] best;
  logic [SPECTRUM_BITS-1:0] left;
  logic [SPECTRUM_BITS-1:0] right;
  logic [SPECTRUM_BITS-1:0] minimum;
  logic [5:0]               best_bin;
  logic                     right_pending;
  logic                     first_bin;

  assign first_bin = (track_bin == 6'd0);

  // The right neighbour is taken from the bin after each new peak. Only
  // strictly greater values move the peak, so the first bin of a tie wins.
  always_ff @(posedge track_clk) begin
    previous <= spectrum;
    if (first_bin || spectrum > best) begin
      best          <= spectrum;
      best_bin      <= track_bin;
      left          <= previous;
      right_pending <= 1'b1;
    end else if (right_pending) begin
      right         <= spectrum;
      right_pending <= 1'b0;
    end
    if (first_bin || spectrum < minimum) begin
      minimum <= spectrum;
    end
  end

  // ==========================================================================
  // Interpolation divider
  // ==========================================================================
  // Quotient floor(32 |R - L| / (2C - L - R)), at most 32 because C is the
  // peak, computed one bit a cycle with a restoring step.
  logic [SPECTRUM_BITS:0]   denominator;
  logic [DIVIDE_BITS-1:0]   remainder;
  logic [DIVIDE_BITS-1:0]   difference;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [SPECTRUM_BITS-1:0] spread;
  logic                     offset_negative;
  logic                     spectrum_flat;
  logic                     edge_bin;

  assign spread     = (right >= left) ? right - left : left - right;
  assign difference = remainder - DIVIDE_BITS'(denominator);

  logic setup_clk;
  logic divide_clk;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (state == SETUP),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    denominator     <= (SPECTRUM_BITS + 1)'(best - left) + (SPECTRUM_BITS + 1)'(best - right);
    offset_negative <= right < left;
    spectrum_flat   <= (best - minimum) < SPECTRUM_BITS'(flat_limit);
    edge_bin        <= (best_bin == 6'd0) || (best_bin == 6'd63);
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (state == SETUP || state == DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (state == SETUP) begin
      remainder <= DIVIDE_BITS'(spread);
      quotient  <= '0;
    end else begin
      remainder <= difference[DIVIDE_BITS-1] ? remainder << 1 : difference << 1;
      quotient  <= {quotient[QUOTIENT_BITS-2:0], ~difference[DIVIDE_BITS-1]};
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  logic [4:0]              offset;
  logic [AZIMUTH_BITS-1:0] peak_position;
  logic [AZIMUTH_BITS-1:0] interpolated;

  assign offset        = 5'((7'(quotient) + 7'd1) >> 1);
  assign peak_position = {best_bin, FRACTION'(0)};
  assign interpolated  = offset_negative ? peak_position - AZIMUTH_BITS'(offset)
                                         : peak_position + AZIMUTH_BITS'(offset);

  always_ff @(posedge result_clk) begin
    if (reset) begin
      position <= '0;
      flat     <= 1'b0;
    end else begin
      flat <= spectrum_flat;
      if (spectrum_flat) begin
        position <= FLAT_POSITION;
      end else if (edge_bin) begin
        position <= peak_position;
      end else begin
        position <= interpolated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

endmodule
