// ============================================================================
// frame_control.sv
// Bank ownership, frame numbers, drop, abort and solve queue
// ============================================================================

module frame_control
  import jialing_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                tap_valid,
  input  logic [TAP_BITS-1:0] tap_addr,
  input  logic [2:0]          tap_segment,
  input  logic [127:0]        tap_data,
  input  logic                tap_open,
  input  logic                tap_last,
  input  logic                seq_abort,

  output logic                acc_valid,
  output logic                acc_bank,
  output logic [TAP_BITS-1:0] acc_addr,
  output logic [2:0]          acc_segment,
  output logic [127:0]        acc_data,
  input  logic [7:0]          bank_clipped,

  output logic                solve_valid,
  output logic                solve_bank,
  output logic [7:0]          solve_frame,
  output logic                solve_clipped,
  input  logic                solve_take,
  input  logic                bank_release,

  output logic                flag_aborted,
  output logic                flag_overrun,
  input  logic                flags_clear,

  output logic                event_abort,
  output logic                event_overrun,
  output logic                event_clip
);

  // Cycles from the last tap to the descriptor push. The last tap's clipped
  // flag is registered in the antenna buffers four cycles after it leaves
  // here, so the flags are final in the fifth.
  localparam int DRAIN_CYCLES = 5;

  // ==========================================================================
  // Bank choice
  // ==========================================================================
  logic [1:0] held;
  logic       last_bank;
  logic       solving_bank;
  logic [1:0] release_mask;
  logic [1:0] free;
  logic       preferred;
  logic       open_bank;

  logic       writing;
  logic       write_bank;
  logic [7:0] write_frame;
  logic [7:0] next_frame;

  logic       frame_opens;
  logic       overrun;
  logic       complete;

  // A bank released in this cycle is already free for a frame opening in it
  assign release_mask = bank_release ? (solving_bank ? 2'b10 : 2'b01) : 2'b00;
  assign free         = ~held | release_mask;
  assign preferred    = ~last_bank;
  assign open_bank    = free[preferred] ? preferred : ~preferred;

  assign frame_opens = tap_valid & tap_open;
  assign overrun     = frame_opens & ~|free;
  assign complete    = tap_valid & tap_last & writing;

  // ==========================================================================
  // Frame being written
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      writing    <= 1'b0;
      next_frame <= 8'd0;
    end else if (frame_opens) begin
      writing    <= |free;
      next_frame <= next_frame + 1'b1;
    end else if (seq_abort || complete) begin
      writing    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_opens) begin
      write_bank  <= open_bank;
      write_frame <= next_frame;
    end
  end

  // ==========================================================================
  // Bank ownership
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      held      <= 2'b00;
      last_bank <= 1'b1;
    end else begin
      held <= (held & ~release_mask) | (complete ? (write_bank ? 2'b10 : 2'b01) : 2'b00);
      if (complete) begin
        last_bank <= write_bank;
      end
    end
  end

  // ==========================================================================
  // Accumulate stream
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= tap_valid & (frame_opens ? |free : writing);
    end
  end

  always_ff @(posedge clk) begin
    acc_bank    <= frame_opens ? open_bank : write_bank;
    acc_addr    <= tap_addr;
    acc_segment <= tap_segment;
    acc_data    <= tap_data;
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic       draining;
  logic [2:0] drain_count;
  logic       drain_bank;
  logic [7:0] drain_frame;
  logic       push;
  logic       push_clipped;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if (complete) begin
      draining <= 1'b1;
    end else if (push) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      drain_count <= 3'(DRAIN_CYCLES - 1);
      drain_bank  <= write_bank;
      drain_frame <= write_frame;
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign push = draining & (drain_count == 3'd0);

  // Antenna k, bank b at bit 2k+b
  assign push_clipped = drain_bank ? |{bank_clipped[7], bank_clipped[5], bank_clipped[3], bank_clipped[1]}
                                   : |{bank_clipped[6], bank_clipped[4], bank_clipped[2], bank_clipped[0]};

  // ==========================================================================
  // Solve queue
  // ==========================================================================
  logic       head_valid;
  logic       head_bank;
  logic [7:0] head_frame;
  logic       head_clipped;
  logic       tail_valid;
  logic       tail_bank;
  logic [7:0] tail_frame;
  logic       tail_clipped;
  logic       pop;

  assign pop = solve_take & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & ~pop);
      tail_valid <= push & head_valid & (tail_valid | ~pop) | tail_valid & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head_bank    <= tail_bank;
      head_frame   <= tail_frame;
      head_clipped <= tail_clipped;
    end else if (push && (pop || !head_valid)) begin
      head_bank    <= drain_bank;
      head_frame   <= drain_frame;
      head_clipped <= push_clipped;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && (tail_valid || !pop)) begin
      tail_bank    <= drain_bank;
      tail_frame   <= drain_frame;
      tail_clipped <= push_clipped;
    end
  end

  assign solve_valid   = head_valid;
  assign solve_bank    = head_bank;
  assign solve_frame   = head_frame;
  assign solve_clipped = head_clipped;

  // Bank of the solve in progress
  always_ff @(posedge clk) begin
    if (pop) begin
      solving_bank <= head_bank;
    end
  end

  // ==========================================================================
  // Flags and events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_aborted  <= 1'b0;
      flag_overrun  <= 1'b0;
      event_abort   <= 1'b0;
      event_overrun <= 1'b0;
      event_clip    <= 1'b0;
    end else begin
      flag_aborted  <= (flag_aborted & ~flags_clear) | seq_abort;
      flag_overrun  <= (flag_overrun & ~flags_clear) | overrun;
      event_abort   <= seq_abort;
      event_overrun <= overrun;
      event_clip    <= push & push_clipped;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_push_has_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push && head_valid && tail_valid && !pop));

  a_writes_free_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(writing && held[write_bank]));

  a_release_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !bank_release || held[solving_bank]);

  a_one_drain : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(complete && draining));

endmodule
