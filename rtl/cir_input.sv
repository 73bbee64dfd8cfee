// ============================================================================
// cir_input.sv
// CIR pin registers and segment sequence check
// ============================================================================

module cir_input
  import jialing_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_pin_n,

  input  logic                cir_valid,
  input  logic                cir_first,
  input  logic [2:0]          cir_segment,
  input  logic [127:0]        cir_data,

  output logic                tap_valid,
  output logic [TAP_BITS-1:0] tap_addr,
  output logic [2:0]          tap_segment,
  output logic [127:0]        tap_data,
  output logic                tap_open,
  output logic                tap_last,
  output logic                seq_abort
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  // Nothing but the reset pin stands ahead of these registers. A tap sampled
  // with the pin low is dropped here, one edge before the registered reset
  // reaches the sequence state.
  logic                pin_valid;
  logic                pin_first;
  logic [2:0]          pin_segment;
  logic [127:0]        pin_data;

  always_ff @(posedge clk) begin
    pin_valid   <= cir_valid & rst_pin_n;
    pin_first   <= cir_first;
    pin_segment <= cir_segment;
    pin_data    <= cir_data;
  end

  // ==========================================================================
  // Sequence check
  // ==========================================================================
  logic                frame_open;
  logic [2:0]          expect_segment;
  logic [TAP_BITS-1:0] expect_tap;

  logic                opener;
  logic                in_sequence;
  logic                final_tap;
  logic                continues;
  logic                breaks;
  logic                opens;

  // Tap classes
  assign opener      = pin_first & (pin_segment == 3'd0);
  assign in_sequence = (pin_segment == expect_segment) & (pin_first == (expect_tap == '0));
  assign final_tap   = (expect_segment == 3'(SEGMENTS - 1)) & (expect_tap == TAP_BITS'(TAPS - 1));

  assign continues = pin_valid & frame_open & in_sequence;
  assign breaks    = pin_valid & frame_open & ~in_sequence;
  assign opens     = pin_valid & opener & ~continues;

  // Frame position
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
    end else if (opens) begin
      frame_open <= 1'b1;
    end else if (breaks || (continues && final_tap)) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      expect_segment <= 3'd0;
      expect_tap     <= TAP_BITS'(1);
    end else if (continues) begin
      expect_tap <= expect_tap + 1'b1;
      if (expect_tap == TAP_BITS'(TAPS - 1)) begin
        expect_segment <= expect_segment + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tap outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_open  <= 1'b0;
      tap_last  <= 1'b0;
      seq_abort <= 1'b0;
    end else begin
      tap_valid <= continues | opens;
      tap_open  <= opens;
      tap_last  <= continues & final_tap;
      seq_abort <= breaks;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr    <= opens ? '0 : expect_tap;
    tap_segment <= pin_segment;
    tap_data    <= pin_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_open_is_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !tap_open || tap_valid);

  a_last_is_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !tap_last || (tap_valid && !tap_open));

  a_abort_drops : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(seq_abort && tap_valid) || tap_open);

endmodule
