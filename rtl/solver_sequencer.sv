// ============================================================================
// solver_sequencer.sv
// Runs the solve steps and forms the result word
// ============================================================================

module solver_sequencer
  import jialing_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              solve_valid,
  input  logic                              solve_bank,
  input  logic [7:0]                        solve_frame,
  input  logic                              solve_clipped,
  output logic                              solve_take,
  output logic                              bank_release,
  input  logic                              flag_aborted,
  input  logic                              flag_overrun,
  output logic                              flags_clear,

  input  settings_t                         settings_axi,
  output settings_t                         settings,

  input  logic                              det_rd_en,
  input  logic [TAP_BITS-1:0]               det_rd_addr,
  input  logic                              cov_rd_en,
  input  logic [TAP_BITS-1:0]               cov_rd_addr,
  output logic                              rd_en,
  output logic                              rd_bank,
  output logic [TAP_BITS-1:0]               rd_addr,

  input  logic [127:0]                      bus_data,
  input  logic                              bus_sum_valid,
  input  logic                              bus_sum_bank,
  input  logic [TAP_BITS-1:0]               bus_sum_addr,
  output logic [127:0]                      bus_q,
  output logic                              sum_valid,
  output logic                              sum_bank,
  output logic [TAP_BITS-1:0]               sum_addr,

  output logic                              det_start,
  output logic                              det_bank,
  input  logic                              det_done,
  input  logic [14:0]                       det_position,
  input  logic                              det_no_path,
  input  logic                              det_short_noise,

  output logic                              cov_start,
  input  logic                              cov_done,
  input  logic [3*PHASE_BITS-1:0]           cov_phases,

  output logic                              jac_start,
  input  logic                              jac_done,

  output logic                              mus_start,
  input  logic                              mus_done,
  input  logic [AZIMUTH_BITS-1:0]           mus_position,
  input  logic                              mus_flat,

  output logic                              res_push,
  output logic [63:0]                       res_word,
  input  logic                              res_full,
  output logic                              event_result
);

  // ==========================================================================
  // Steps
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    DETECT_START,
    DETECT_WAIT,
    COVARIANCE_START,
    COVARIANCE_WAIT,
    JACOBI_START,
    JACOBI_WAIT,
    MUSIC_START,
    MUSIC_WAIT,
    ROOM_WAIT,
    PUSH
  } step_t;

  step_t step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE:             step <= solve_valid ? TAKE : IDLE;
        TAKE:             step <= DETECT_START;
        DETECT_START:     step <= DETECT_WAIT;
        DETECT_WAIT:      step <= det_done ? COVARIANCE_START : DETECT_WAIT;
        COVARIANCE_START: step <= COVARIANCE_WAIT;
        COVARIANCE_WAIT:  step <= cov_done ? JACOBI_START : COVARIANCE_WAIT;
        JACOBI_START:     step <= JACOBI_WAIT;
        JACOBI_WAIT:      step <= jac_done ? MUSIC_START : JACOBI_WAIT;
        MUSIC_START:      step <= MUSIC_WAIT;
        MUSIC_WAIT:       step <= mus_done ? ROOM_WAIT : MUSIC_WAIT;
        ROOM_WAIT:        step <= res_full ? ROOM_WAIT : PUSH;
        PUSH:             step <= IDLE;
        default:          step <= IDLE;
      endcase
    end
  end

  // Step pulses
  assign solve_take = step == TAKE;
  assign det_start  = step == DETECT_START;
  assign cov_start  = step == COVARIANCE_START;
  assign jac_start  = step == JACOBI_START;
  assign mus_start  = step == MUSIC_START;

  // Only the sequencer fills the queue, so room seen in ROOM_WAIT is still
  // there in PUSH.
  assign res_push     = step == PUSH;
  assign flags_clear  = res_push;
  assign bank_release = res_push;
  assign event_result = res_push;

  // ==========================================================================
  // Frame copy
  // ==========================================================================
  // The settings are copied once, in the cycle of solve_take, and the solve
  // uses nothing else.
  logic       bank;
  logic [7:0] frame;
  logic       clipped;

  logic       copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (solve_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    settings <= settings_axi;
    bank     <= solve_bank;
    frame    <= solve_frame;
    clipped  <= solve_clipped;
  end

  assign det_bank = bank;

  // ==========================================================================
  // Read port
  // ==========================================================================
  assign rd_en   = det_rd_en | cov_rd_en;
  assign rd_addr = det_rd_en ? det_rd_addr : cov_rd_addr;
  assign rd_bank = bank;

  // Bus receiver
  always_ff @(posedge clk) begin
    bus_q    <= bus_data;
    sum_bank <= bus_sum_bank;
    sum_addr <= bus_sum_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= bus_sum_valid;
    end
  end

  // ==========================================================================
  // Result word
  // ==========================================================================
  // The units hold their outputs until their next start, and the flags are
  // sampled in the push cycle.
  always_comb begin
    res_word                                  = '0;
    res_word[RES_FRAME_LSB +: 8]              = frame;
    res_word[RES_PATH_LSB +: 15]              = det_position;
    res_word[RES_AZIMUTH_LSB +: AZIMUTH_BITS] = mus_position;
    res_word[RES_PHASE1_LSB +: PHASE_BITS]    = cov_phases[0 +: PHASE_BITS];
    res_word[RES_PHASE2_LSB +: PHASE_BITS]    = cov_phases[PHASE_BITS +: PHASE_BITS];
    res_word[RES_PHASE3_LSB +: PHASE_BITS]    = cov_phases[2*PHASE_BITS +: PHASE_BITS];
    res_word[RES_NO_PATH]                     = det_no_path;
    res_word[RES_SHORT_NOISE]                 = det_short_noise;
    res_word[RES_CLIPPED]                     = clipped;
    res_word[RES_OVERRUN]                     = flag_overrun;
    res_word[RES_ABORTED]                     = flag_aborted;
    res_word[RES_FLAT]                        = mus_flat;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) disable iff (reset) !(det_rd_en && cov_rd_en));

  // Each done comes while its step waits for it
  assert property (@(posedge clk) disable iff (reset) !det_done || step == DETECT_WAIT);
  assert property (@(posedge clk) disable iff (reset) !cov_done || step == COVARIANCE_WAIT);
  assert property (@(posedge clk) disable iff (reset) !jac_done || step == JACOBI_WAIT);
  assert property (@(posedge clk) disable iff (reset) !mus_done || step == MUSIC_WAIT);
  assert property (@(posedge clk) disable iff (reset) !res_push || !res_full);

endmodule
