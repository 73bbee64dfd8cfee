// ============================================================================
// queue_miter.sv
// Frame control against its mutant, in its own loop
// ============================================================================

module queue_miter
  import jialing_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     rst_pin_n,

  input  logic                     cir_valid,
  input  logic                     cir_first,
  input  logic [2:0]               cir_segment,
  input  logic [127:0]             cir_data,

  input  logic [7:0]               bank_clipped,
  input  settings_t                settings_axi,
  input  logic                     det_done,
  input  logic [14:0]              det_position,
  input  logic                     det_no_path,
  input  logic                     det_short_noise,
  input  logic                     cov_done,
  input  logic [3*PHASE_BITS-1:0]  cov_phases,
  input  logic                     jac_done,
  input  logic                     mus_done,
  input  logic [AZIMUTH_BITS-1:0]  mus_position,
  input  logic                     mus_flat,
  input  logic                     res_full
);

  // ==========================================================================
  // Tap stream
  // ==========================================================================
  logic                tap_valid;
  logic [TAP_BITS-1:0] tap_addr;
  logic [2:0]          tap_segment;
  logic [127:0]        tap_data;
  logic                tap_open;
  logic                tap_last;
  logic                seq_abort;

  cir_input u_input (
    .clk         (clk),
    .reset       (reset),
    .rst_pin_n   (rst_pin_n),
    .cir_valid   (cir_valid),
    .cir_first   (cir_first),
    .cir_segment (cir_segment),
    .cir_data    (cir_data),
    .tap_valid   (tap_valid),
    .tap_addr    (tap_addr),
    .tap_segment (tap_segment),
    .tap_data    (tap_data),
    .tap_open    (tap_open),
    .tap_last    (tap_last),
    .seq_abort   (seq_abort)
  );

  // ==========================================================================
  // Reference and mutant
  // ==========================================================================
  // The sequencer answers the reference. While both give the same outputs
  // the mutant sees exactly the inputs that it would see in its own loop.
  logic solve_take;
  logic bank_release;
  logic flags_clear;

  typedef struct packed {
    logic                acc_valid;
    logic                acc_bank;
    logic [TAP_BITS-1:0] acc_addr;
    logic [2:0]          acc_segment;
    logic [127:0]        acc_data;
    logic                solve_valid;
    logic                solve_bank;
    logic [7:0]          solve_frame;
    logic                solve_clipped;
    logic                flag_aborted;
    logic                flag_overrun;
    logic                event_abort;
    logic                event_overrun;
    logic                event_clip;
  } control_out_t;

  control_out_t reference;
  control_out_t mutant;

  frame_control u_reference (
    .clk           (clk),
    .reset         (reset),
    .tap_valid     (tap_valid),
    .tap_addr      (tap_addr),
    .tap_segment   (tap_segment),
    .tap_data      (tap_data),
    .tap_open      (tap_open),
    .tap_last      (tap_last),
    .seq_abort     (seq_abort),
    .acc_valid     (reference.acc_valid),
    .acc_bank      (reference.acc_bank),
    .acc_addr      (reference.acc_addr),
    .acc_segment   (reference.acc_segment),
    .acc_data      (reference.acc_data),
    .bank_clipped  (bank_clipped),
    .solve_valid   (reference.solve_valid),
    .solve_bank    (reference.solve_bank),
    .solve_frame   (reference.solve_frame),
    .solve_clipped (reference.solve_clipped),
    .solve_take    (solve_take),
    .bank_release  (bank_release),
    .flag_aborted  (reference.flag_aborted),
    .flag_overrun  (reference.flag_overrun),
    .flags_clear   (flags_clear),
    .event_abort   (reference.event_abort),
    .event_overrun (reference.event_overrun),
    .event_clip    (reference.event_clip)
  );

  frame_control_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .tap_valid     (tap_valid),
    .tap_addr      (tap_addr),
    .tap_segment   (tap_segment),
    .tap_data      (tap_data),
    .tap_open      (tap_open),
    .tap_last      (tap_last),
    .seq_abort     (seq_abort),
    .acc_valid     (mutant.acc_valid),
    .acc_bank      (mutant.acc_bank),
    .acc_addr      (mutant.acc_addr),
    .acc_segment   (mutant.acc_segment),
    .acc_data      (mutant.acc_data),
    .bank_clipped  (bank_clipped),
    .solve_valid   (mutant.solve_valid),
    .solve_bank    (mutant.solve_bank),
    .solve_frame   (mutant.solve_frame),
    .solve_clipped (mutant.solve_clipped),
    .solve_take    (solve_take),
    .bank_release  (bank_release),
    .flag_aborted  (mutant.flag_aborted),
    .flag_overrun  (mutant.flag_overrun),
    .flags_clear   (flags_clear),
    .event_abort   (mutant.event_abort),
    .event_overrun (mutant.event_overrun),
    .event_clip    (mutant.event_clip)
  );

  // ==========================================================================
  // Solver sequencer
  // ==========================================================================
  settings_t             settings;
  logic                  rd_en;
  logic                  rd_bank;
  logic [TAP_BITS-1:0]   rd_addr;
  logic [127:0]          bus_q;
  logic                  sum_valid;
  logic                  sum_bank;
  logic [TAP_BITS-1:0]   sum_addr;
  logic                  det_start;
  logic                  det_bank;
  logic                  cov_start;
  logic                  jac_start;
  logic                  mus_start;
  logic                  res_push;
  logic [63:0]           res_word;
  logic                  event_result;

  solver_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .solve_valid     (reference.solve_valid),
    .solve_bank      (reference.solve_bank),
    .solve_frame     (reference.solve_frame),
    .solve_clipped   (reference.solve_clipped),
    .solve_take      (solve_take),
    .bank_release    (bank_release),
    .flag_aborted    (reference.flag_aborted),
    .flag_overrun    (reference.flag_overrun),
    .flags_clear     (flags_clear),
    .settings_axi    (settings_axi),
    .settings        (settings),
    .det_rd_en       (1'b0),
    .det_rd_addr     ('0),
    .cov_rd_en       (1'b0),
    .cov_rd_addr     ('0),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .bus_data        ('0),
    .bus_sum_valid   (1'b0),
    .bus_sum_bank    (1'b0),
    .bus_sum_addr    ('0),
    .bus_q           (bus_q),
    .sum_valid       (sum_valid),
    .sum_bank        (sum_bank),
    .sum_addr        (sum_addr),
    .det_start       (det_start),
    .det_bank        (det_bank),
    .det_done        (det_done),
    .det_position    (det_position),
    .det_no_path     (det_no_path),
    .det_short_noise (det_short_noise),
    .cov_start       (cov_start),
    .cov_done        (cov_done),
    .cov_phases      (cov_phases),
    .jac_start       (jac_start),
    .jac_done        (jac_done),
    .mus_start       (mus_start),
    .mus_done        (mus_done),
    .mus_position    (mus_position),
    .mus_flat        (mus_flat),
    .res_push        (res_push),
    .res_word        (res_word),
    .res_full        (res_full),
    .event_result    (event_result)
  );

  // ==========================================================================
  // Equal outputs
  // ==========================================================================
  always_comb begin
    a_same_outputs: assert (mutant == reference);
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================
  // Frame control of the reference, and the sequencer beside it
  logic       busy;
  logic       push;
  logic       writing;
  logic       draining;
  logic       head_valid;
  logic [1:0] held;

  assign busy       = u_sequencer.step > 4'd1;
  assign push       = u_reference.push;
  assign writing    = u_reference.writing;
  assign draining   = u_reference.draining;
  assign head_valid = u_reference.head_valid;
  assign held       = u_reference.held;

  // A frame that writes while a word waits in the queue is still in its
  // first segment or being dropped, because the word is taken within two
  // cycles.
  logic early_frame;

  assign early_frame = u_reference.seq_abort
                    || (u_input.frame_open && u_input.expect_segment == 3'd0
                        && !u_input.tap_last && !u_reference.tap_last);

  always_comb begin
    a_step_code:       assert (u_sequencer.step <= 4'd11);
    a_no_tail:         assert (!u_reference.tail_valid);
    a_push_alone:      assert (!(push && head_valid));
    a_drain_alone:     assert (!(draining && head_valid));
    a_wait_holds:      assert (!(busy && head_valid) || (held == 2'b11 && !writing && !draining));
    a_short_wait:      assert (!(head_valid && writing) || (!busy && early_frame));
    a_drain_early:     assert (!(draining && writing) || early_frame);
    a_drain_count:     assert (!draining || u_reference.drain_count <= 3'd4);
    a_solving_held:    assert (!busy || held[u_reference.solving_bank]);
    a_head_held:       assert (!head_valid || held[u_reference.head_bank]);
    a_drain_held:      assert (!draining || held[u_reference.drain_bank]);
    a_head_other:      assert (!(head_valid && busy) || u_reference.head_bank != u_reference.solving_bank);
    a_drain_other:     assert (!(draining && busy) || u_reference.drain_bank != u_reference.solving_bank);
    a_write_free:      assert (!writing || !held[u_reference.write_bank]);
    a_write_open:      assert (!writing || u_input.frame_open || u_reference.tap_last || u_reference.seq_abort);
  end

  // The mutant keeps every register of the reference but its second entry
  always_comb begin
    a_same_state: assert (u_mutant.writing == u_reference.writing
                       && u_mutant.next_frame == u_reference.next_frame
                       && u_mutant.write_bank == u_reference.write_bank
                       && u_mutant.write_frame == u_reference.write_frame
                       && u_mutant.held == u_reference.held
                       && u_mutant.last_bank == u_reference.last_bank
                       && u_mutant.draining == u_reference.draining
                       && u_mutant.drain_count == u_reference.drain_count
                       && u_mutant.drain_bank == u_reference.drain_bank
                       && u_mutant.drain_frame == u_reference.drain_frame
                       && u_mutant.head_valid == u_reference.head_valid
                       && u_mutant.head_bank == u_reference.head_bank
                       && u_mutant.head_frame == u_reference.head_frame
                       && u_mutant.head_clipped == u_reference.head_clipped
                       && u_mutant.tail_valid == u_reference.tail_valid
                       && u_mutant.solving_bank == u_reference.solving_bank);
  end

endmodule
