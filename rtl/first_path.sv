// ============================================================================
// first_path.sv
// Peak, noise floor and leading-edge search
// ============================================================================

module first_path
  import jialing_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 sum_valid,
  input  logic                 sum_bank,
  input  logic [TAP_BITS-1:0]  sum_addr,
  input  logic [127:0]         bus_q,

  output logic                 rd_en,
  output logic [TAP_BITS-1:0]  rd_addr,

  input  logic                 start,
  input  logic                 bank,
  input  settings_t            settings,
  output logic                 done,
  output logic [14:0]          position,
  output logic [TAP_BITS-1:0]  center,
  output logic                 no_path,
  output logic                 short_noise
);

  localparam int SUM_BITS       = POWER_BITS + 7;
  localparam int THRESHOLD_BITS = POWER_BITS + 4;
  localparam int SCALED_BITS    = POWER_BITS + 8;
  localparam int DIVIDE_STEPS   = SUM_BITS;
  localparam int SCALE_STEPS    = 8;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_PEAK,
    SETUP_WINDOW,
    SETUP_NOISE,
    NOISE,
    DIVIDE,
    SCALE,
    WINDOW,
    EDGE,
    FRACTION,
    FINISH
  } state_t;

  // Square of an 8-bit value from folded partial products
  function automatic logic [15:0] square_byte(input logic [7:0] value);
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        total = total + (16'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Power pipeline
  // ==========================================================================
  // Both the segment-7 stream and the read returns pass through one
  // pipeline. They never overlap, because the stream of a bank ends before
  // that bank is solved.
  logic [READ_LATENCY-1:0] read_pending;
  logic                    return_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], rd_en};
    end
  end

  assign return_valid = read_pending[READ_LATENCY-1];

  // Stage 1: split squares. A component x is taken as |x| = 256 h + l + s,
  // with h and l the ones' complement halves and s the sign, so no carry
  // runs through the magnitude before the products.
  logic [13:0] high_square   [8];
  logic [14:0] cross_product [8];
  logic [16:0] low_square    [8];
  logic        stage1_stream;
  logic        stage1_read;
  logic                stage1_bank;
  logic [TAP_BITS-1:0] stage1_addr;

  for (genvar c = 0; c < 2 * ANTENNAS; c++) begin : g_component
    logic        sign;
    logic [14:0] ones;
    logic [6:0]  high;
    logic [7:0]  low;

    assign sign = bus_q[16*c+15];
    assign ones = bus_q[16*c +: 15] ^ {15{sign}};
    assign high = ones[14:8];
    assign low  = ones[7:0];

    always_ff @(posedge clk) begin
      high_square[c]   <= 14'(square_byte({1'b0, high}));
      cross_product[c] <= 15'(high * low) + (sign ? 15'(high) : 15'd0);
      low_square[c]    <= 17'(square_byte(low)) + (sign ? 17'({low, 1'b1}) : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_stream <= 1'b0;
      stage1_read   <= 1'b0;
    end else begin
      stage1_stream <= sum_valid;
      stage1_read   <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= sum_bank;
    stage1_addr <= sum_addr;
  end

  // Stage 2: I^2 + Q^2 of each antenna
  logic [31:0] antenna_power [ANTENNAS];
  logic        stage2_stream;
  logic        stage2_read;
  logic                stage2_bank;
  logic [TAP_BITS-1:0] stage2_addr;

  for (genvar k = 0; k < ANTENNAS; k++) begin : g_antenna
    always_ff @(posedge clk) begin
      antenna_power[k] <= {2'b0, high_square[2*k], 16'b0}
                        + {8'b0, cross_product[2*k], 9'b0}
                        + {15'b0, low_square[2*k]}
                        + {2'b0, high_square[2*k+1], 16'b0}
                        + {8'b0, cross_product[2*k+1], 9'b0}
                        + {15'b0, low_square[2*k+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_stream <= 1'b0;
      stage2_read   <= 1'b0;
    end else begin
      stage2_stream <= stage1_stream;
      stage2_read   <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    stage2_bank <= stage1_bank;
    stage2_addr <= stage1_addr;
  end

  // Stage 3: combined power
  logic [POWER_BITS-1:0] power;
  logic                  power_stream;
  logic                  power_read;
  logic                  power_bank;
  logic [TAP_BITS-1:0]   power_addr;
  logic                  power_first;
  logic                  power_last;

  always_ff @(posedge clk) begin
    power <= POWER_BITS'(antenna_power[0]) + POWER_BITS'(antenna_power[1])
           + POWER_BITS'(antenna_power[2]) + POWER_BITS'(antenna_power[3]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      power_stream <= 1'b0;
      power_read   <= 1'b0;
    end else begin
      power_stream <= stage2_stream;
      power_read   <= stage2_read;
    end
  end

  always_ff @(posedge clk) begin
    power_bank <= stage2_bank;
    power_addr <= stage2_addr;
  end

  assign power_first = power_addr == '0;
  assign power_last  = power_addr == TAP_BITS'(TAPS - 1);

  // ==========================================================================
  // Peak slots, one a bank
  // ==========================================================================
  state_t                state;
  logic                  bank_select;
  logic [TAP_BITS-1:0]   slot_tap   [2];
  logic [1:0]            slot_valid;
  logic                  take_peak;

  assign take_peak = state == WAIT_PEAK && slot_valid[bank_select];

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic                  slot_clk;
    logic                  slot_write;
    logic [POWER_BITS-1:0] slot_power_word;
    logic [TAP_BITS-1:0]   slot_tap_word;

    assign slot_write = power_stream && power_bank == 1'(b) && (power_first || power > slot_power_word);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_power_word <= power;
      slot_tap_word   <= power_addr;
    end

    assign slot_tap[b] = slot_tap_word;
  end

  // A stream that completes a slot wins over taking the old peak
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      if (take_peak) begin
        slot_valid[bank_select] <= 1'b0;
      end
      if (power_stream && (power_first || power_last)) begin
        slot_valid[power_bank] <= power_last;
      end
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic [TAP_BITS-1:0]       peak_tap;
  logic [TAP_BITS:0]         peak_next;
  logic [7:0]                window_length;
  logic [7:0]                noise_length;
  logic [TAP_BITS-1:0]       window_start;
  logic [8:0]                window_reads;
  logic [TAP_BITS-1:0]       noise_start;
  logic [7:0]                noise_count;
  logic                      short_flag;
  logic [8:0]                reads_left;
  logic [3:0]                in_flight;
  logic                      stop_reads;
  logic                      reads_over;
  logic [SUM_BITS-1:0]       quotient;
  logic [7:0]                remainder;
  logic [8:0]                partial;
  logic [5:0]                step;
  logic [SCALED_BITS-1:0]    scaled;
  logic [THRESHOLD_BITS-1:0] threshold;
  logic [POWER_BITS:0]       before_power;
  logic                      before_valid;
  logic [POWER_BITS-1:0]     edge_power;
  logic [TAP_BITS-1:0]       edge_tap;
  logic [TAP_BITS-1:0]       window_tap;
  logic                      found;
  logic                      above;
  logic [POWER_BITS:0]       doubled;
  logic [5:0]                fraction;
  logic                      interpolate;

  // FLAT_LIMIT belongs to the MUSIC scan
  logic unused_settings;

  assign unused_settings = ^settings.flat_limit;

  assign window_length = settings.window_taps == '0 ? 8'd1 : settings.window_taps;
  assign noise_length  = settings.noise_taps == '0 ? 8'd1 : settings.noise_taps;
  assign peak_next     = {1'b0, peak_tap} + 1'b1;
  assign noise_start   = window_start >= TAP_BITS'(noise_length)
                       ? window_start - TAP_BITS'(noise_length)
                       : '0;

  assign threshold  = scaled[SCALED_BITS-1:4];
  assign above      = {{(THRESHOLD_BITS - POWER_BITS){1'b0}}, power} > threshold;
  assign partial    = {remainder, quotient[SUM_BITS-1]};
  assign doubled    = {before_power[POWER_BITS-1:0], 1'b0};
  assign reads_over = reads_left == '0 && !rd_en && in_flight == '0;
  assign stop_reads = state == WINDOW && power_read && !found && above;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:         if (start) state <= WAIT_PEAK;
        WAIT_PEAK:    if (take_peak) state <= SETUP_WINDOW;
        SETUP_WINDOW: state <= SETUP_NOISE;
        SETUP_NOISE:  state <= NOISE;
        NOISE:        if (reads_over) state <= short_flag ? SCALE : DIVIDE;
        DIVIDE:       if (step == 6'd1) state <= SCALE;
        SCALE:        if (step == 6'd1) state <= WINDOW;
        WINDOW:       if (reads_over) state <= EDGE;
        EDGE:         state <= interpolate ? FRACTION : FINISH;
        FRACTION:     if (step == 6'd1) state <= FINISH;
        FINISH:       state <= IDLE;
        default:      state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      bank_select <= bank;
    end
    if (take_peak) begin
      peak_tap <= slot_tap[bank_select];
    end
  end

  // Window and noise region
  always_ff @(posedge clk) begin
    if (state == SETUP_WINDOW) begin
      window_start <= peak_next >= {2'b0, window_length}
                    ? TAP_BITS'(peak_next - {2'b0, window_length})
                    : '0;
      window_reads <= peak_next >= {2'b0, window_length}
                    ? {1'b0, window_length}
                    : peak_next[8:0];
    end
    if (state == SETUP_NOISE) begin
      noise_count <= window_start >= TAP_BITS'(noise_length)
                   ? noise_length
                   : window_start[7:0];
    end
  end

  assign short_flag = noise_count == '0 || noise_count < settings.min_noise;

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // rd_addr is loaded one below the first tap, so every issue increments it.
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en      <= 1'b0;
      reads_left <= '0;
    end else if (state == SETUP_NOISE) begin
      rd_en      <= 1'b0;
      reads_left <= window_start >= TAP_BITS'(noise_length)
                  ? {1'b0, noise_length}
                  : window_start;
    end else if (state == SCALE && step == 6'd1) begin
      rd_en      <= 1'b0;
      reads_left <= window_reads;
    end else if (stop_reads) begin
      rd_en      <= 1'b0;
      reads_left <= '0;
    end else if (reads_left != '0) begin
      rd_en      <= 1'b1;
      reads_left <= reads_left - 1'b1;
    end else begin
      rd_en      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_NOISE) begin
      rd_addr <= noise_start - 1'b1;
    end else if (state == SCALE) begin
      rd_addr <= window_start - 1'b1;
    end else if (reads_left != '0 && !stop_reads) begin
      rd_addr <= rd_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(rd_en) - 4'(power_read);
    end
  end

  // ==========================================================================
  // Noise floor and threshold
  // ==========================================================================
  // The noise sum is gathered in the quotient register and divided in place,
  // so the floor ends in its low bits.
  logic                      fits;
  logic                      quotient_clk;
  logic                      quotient_write;
  logic [SUM_BITS-1:0]       quotient_next;
  logic                      scaled_clk;

  assign fits           = partial >= {1'b0, noise_count};
  assign quotient_write = state == SETUP_NOISE || state == DIVIDE
                       || (state == NOISE && (power_read || (reads_over && short_flag)));

  always_comb begin
    case (state)
      SETUP_NOISE: quotient_next = '0;
      NOISE:       quotient_next = (reads_over && short_flag) ? SUM_BITS'(settings.floor)
                                                              : quotient + SUM_BITS'(power);
      default:     quotient_next = {quotient[SUM_BITS-2:0], fits};
    endcase
  end

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_write),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient <= quotient_next;
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_NOISE) begin
      remainder <= '0;
    end else if (state == DIVIDE) begin
      remainder <= fits ? 8'(partial - {1'b0, noise_count}) : partial[7:0];
    end
  end

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (state == NOISE || state == DIVIDE || state == SCALE),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (state == SCALE) begin
      scaled <= {scaled[SCALED_BITS-2:0], 1'b0}
              + (settings.threshold[3'(step - 1'b1)] ? SCALED_BITS'(quotient[POWER_BITS-1:0]) : '0);
    end else begin
      scaled <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (state == NOISE && reads_over) begin
      step <= short_flag ? 6'(SCALE_STEPS) : 6'(DIVIDE_STEPS);
    end else if (state == DIVIDE && step == 6'd1) begin
      step <= 6'(SCALE_STEPS);
    end else if (state == EDGE) begin
      step <= 6'(FRACTION_BITS);
    end else if (step != '0) begin
      step <= step - 1'b1;
    end
  end

  // ==========================================================================
  // Leading edge and fraction
  // ==========================================================================
  // before_power follows the last tap read, so at the window's first tap it
  // is the last noise tap. In FRACTION it holds the remainder and edge_power
  // the divisor.
  assign interpolate = found && before_valid
                    && {{(THRESHOLD_BITS - POWER_BITS - 1){1'b0}}, before_power} < threshold;

  always_ff @(posedge clk) begin
    if (state == SETUP_WINDOW) begin
      before_valid <= 1'b0;
      found        <= 1'b0;
    end else if ((state == NOISE || state == WINDOW) && power_read && !found) begin
      if (state == WINDOW && above) begin
        found <= 1'b1;
      end else begin
        before_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SCALE: begin
        window_tap <= window_start;
      end
      NOISE, WINDOW: begin
        if (power_read && !found) begin
          window_tap <= window_tap + 1'b1;
          if (state == WINDOW && above) begin
            edge_tap <= window_tap;
          end
        end
      end
      EDGE: begin
        fraction <= '0;
      end
      FRACTION: begin
        fraction <= {fraction[4:0], doubled >= {1'b0, edge_power}};
      end
      default: begin
      end
    endcase
  end

  logic tap_taken;
  logic before_clk;
  logic before_write;
  logic edge_clk;
  logic edge_write;

  assign tap_taken    = (state == NOISE || state == WINDOW) && power_read && !found;
  assign before_write = (tap_taken && !(state == WINDOW && above)) || state == EDGE || state == FRACTION;
  assign edge_write   = (tap_taken && state == WINDOW && above) || state == EDGE;

  clock_gate u_before_gate (
    .clk         (clk),
    .enable      (before_write),
    .test_enable (scan_en),
    .gated_clk   (before_clk)
  );

  always_ff @(posedge before_clk) begin
    case (state)
      EDGE: begin
        before_power <= (POWER_BITS + 1)'(threshold - {4'b0, before_power[POWER_BITS-1:0]});
      end
      FRACTION: begin
        if (doubled >= {1'b0, edge_power}) begin
          before_power <= doubled - {1'b0, edge_power};
        end else begin
          before_power <= doubled;
        end
      end
      default: begin
        before_power <= {1'b0, power};
      end
    endcase
  end

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_write),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (state == EDGE) begin
      edge_power <= edge_power - before_power[POWER_BITS-1:0];
    end else begin
      edge_power <= power;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  logic interpolated;

  always_ff @(posedge clk) begin
    if (reset) begin
      interpolated <= 1'b0;
    end else if (state == EDGE) begin
      interpolated <= interpolate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done        <= 1'b0;
      position    <= '0;
      center      <= '0;
      no_path     <= 1'b0;
      short_noise <= 1'b0;
    end else begin
      done <= state == FINISH;
      if (state == FINISH) begin
        no_path     <= !found;
        short_noise <= short_flag;
        center      <= found ? edge_tap : peak_tap;
        if (!found) begin
          position <= {peak_tap, 6'b0};
        end else if (interpolated) begin
          position <= {edge_tap - 1'b1, fraction};
        end else begin
          position <= {edge_tap, 6'b0};
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Immediate checks sample the registers before the edge updates them
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_no_bus_clash: assert (!(sum_valid && return_valid));
      a_start_when_idle: assert (!start || state == IDLE);
    end
  end

endmodule
