// ============================================================================
// phase_cordic.sv
// Iterative vectoring CORDIC for antenna phase differences
// ============================================================================

module phase_cordic
  import jialing_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic signed [MATRIX_BITS-1:0] real_part,
  input  logic signed [MATRIX_BITS-1:0] imag_part,
  output logic                          done,
  output logic [PHASE_BITS-1:0]         phase
);

  localparam int WIDTH      = 24;
  localparam int GUARD_BITS = 3;
  localparam int ITERATIONS = 14;

  // atan(2^-i) in units of 2 pi / 65536
  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic        [15:0]      angle;
  logic [PHASE_BITS-1:0]   rounded;
  logic        [3:0]       index;
  logic                    running;
  logic                    finishing;
  logic                    zero;

  // Load: conjugate, then turn into the right half-plane
  logic signed [WIDTH-1:0] load_x;
  logic signed [WIDTH-1:0] load_y;
  logic                    turn;

  assign load_x = WIDTH'(real_part);
  assign load_y = -WIDTH'(imag_part);
  assign turn   = load_x < 0;

  // Micro-rotation
  logic signed [WIDTH-1:0] x_step;
  logic signed [WIDTH-1:0] y_step;

  assign x_step = y >>> index;
  assign y_step = x >>> index;

  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      index     <= '0;
    end else begin
      finishing <= running && index == 4'(ITERATIONS - 1);
      if (start) begin
        running <= 1'b1;
        index   <= '0;
      end else if (running) begin
        running <= index != 4'(ITERATIONS - 1);
        index   <= index + 1'b1;
      end
    end
  end

  logic rotate_clk;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      zero <= real_part == '0 && imag_part == '0;
    end
  end

  always_ff @(posedge rotate_clk) begin
    if (start) begin
      x     <= (turn ? -load_x : load_x) <<< GUARD_BITS;
      y     <= (turn ? -load_y : load_y) <<< GUARD_BITS;
      angle <= turn ? 16'h8000 : 16'h0000;
    end else begin
      if (!y[WIDTH-1]) begin
        x     <= x + x_step;
        y     <= y - y_step;
        angle <= angle + arctangent(index);
      end else begin
        x     <= x - x_step;
        y     <= y + y_step;
        angle <= angle - arctangent(index);
      end
    end
  end

  // Round to 2 pi / 256
  assign rounded = angle[15:8] + PHASE_BITS'(angle[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      done  <= 1'b0;
      phase <= '0;
    end else begin
      done <= finishing;
      if (finishing) begin
        phase <= zero ? '0 : rounded;
      end
    end
  end

endmodule
