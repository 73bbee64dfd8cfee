// ============================================================================
// cordic_gain.sv
// Constant CORDIC gain scaling by signed powers of two
// ============================================================================

module cordic_gain #(
  parameter int WIDTH     = 25,
  parameter int GAIN      = 0,
  parameter int OUT_WIDTH = WIDTH + 2
) (
  input  logic signed [WIDTH-1:0]     value,
  input  logic                        flip,
  output logic signed [OUT_WIDTH-1:0] scaled
);

  // --------------------------------------------------------------------------
  // Term tables
  // --------------------------------------------------------------------------
  // GAIN 0 is 1/K of 14 micro-rotations, GAIN 1 is K, GAIN 2 is 1/(K K2)
  // with K2 the gain of double micro-rotations 1 to 13. A shift of -1 is a
  // doubling.
  localparam int TERMS = (GAIN == 0) ? 8 : 9;

  function automatic int term_shift(input logic [3:0] k);
    int table_inverse [9];
    int table_gain    [9];
    int table_radius  [9];
    table_inverse = '{1, 3, 6, 9, 12, 14, 16, 20, 0};
    table_gain    = '{-1, 1, 3, 5, 7, 9, 12, 15, 20};
    table_radius  = '{1, 4, 7, 9, 11, 13, 16, 18, 21};
    case (GAIN)
      0:       return table_inverse[k];
      1:       return table_gain[k];
      default: return table_radius[k];
    endcase
  endfunction

  function automatic bit term_negative(input logic [3:0] k);
    bit table_inverse [9];
    bit table_gain    [9];
    bit table_radius  [9];
    table_inverse = '{0, 0, 1, 1, 1, 0, 0, 1, 0};
    table_gain    = '{0, 1, 0, 0, 1, 1, 0, 0, 0};
    table_radius  = '{0, 1, 0, 0, 0, 0, 1, 1, 1};
    case (GAIN)
      0:       return table_inverse[k];
      1:       return table_gain[k];
      default: return table_radius[k];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sum of shifted terms
  // --------------------------------------------------------------------------
  logic signed [WIDTH+1:0] operand;
  logic signed [WIDTH+1:0] total;

  assign operand = flip ? ~(WIDTH+2)'(value) : (WIDTH+2)'(value);

  always_comb begin
    logic signed [WIDTH+1:0] term;
    total = '0;
    for (int k = 0; k < TERMS; k++) begin
      if (term_shift(4'(k)) < 0) begin
        term = operand <<< 1;
      end else begin
        term = operand >>> term_shift(4'(k));
      end
      if (term_negative(4'(k))) begin
        total = total - term;
      end else begin
        total = total + term;
      end
    end
  end

  assign scaled = OUT_WIDTH'(total);

endmodule
