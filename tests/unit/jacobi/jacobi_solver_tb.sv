// ============================================================================
// jacobi_solver_tb.sv
// Unit bench of the Jacobi solver against the model
// ============================================================================

module jacobi_solver_tb;

  import jialing_pkg::*;

  parameter int LANES = 2;
  parameter int CASES = 49;

  localparam int MATRIX_WIDTH = MATRIX_WORDS * MATRIX_BITS;
  localparam int VECTOR_WIDTH = 8 * VECTOR_BITS;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                    clk;
  logic                    reset;
  logic                    start;
  logic [MATRIX_WIDTH-1:0] matrix;
  logic                    done;
  logic [VECTOR_WIDTH-1:0] signal_vector;

  jacobi_solver #(.LANES(LANES)) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .start         (start),
    .matrix        (matrix),
    .done          (done),
    .signal_vector (signal_vector)
  );

  initial clk = 1'b0;
  always #6.0096 clk = ~clk;

  // ==========================================================================
  // Expected results
  // ==========================================================================
  logic [MATRIX_WIDTH-1:0] matrix_table [CASES];
  logic [VECTOR_WIDTH-1:0] vector_table [CASES];
  logic [31:0]             cycles_table [CASES];

  string vectors;
  int    misses;
  int    checked;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "BENCH FAIL no +vectors folder");
    end
    $readmemh({vectors, "/matrix.hex"}, matrix_table);
    $readmemh({vectors, "/vector.hex"}, vector_table);
    $readmemh({vectors, "/cycles.hex"}, cycles_table);
  end

  // Watchdog
  initial begin
    #(12.0192 * 1200 * (CASES + 2));
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic run_case(input int index);
    int cycles;
    logic [VECTOR_WIDTH-1:0] held;

    matrix = matrix_table[index];
    start  = 1'b1;
    @(posedge clk);
    #1;
    start  = 1'b0;
    cycles = 1;
    while (!done && cycles < 1100) begin
      @(posedge clk);
      #1;
      cycles++;
    end

    checked++;
    if (!done) begin
      misses++;
      $display("MISS case %0d: no done", index);
      return;
    end
    if (signal_vector !== vector_table[index] || cycles != int'(cycles_table[index])) begin
      misses++;
      $display("MISS case %0d: vector %h cycles %0d, model %h cycles %0d", index,
               signal_vector, cycles, vector_table[index], cycles_table[index]);
    end

    // One-cycle done, outputs held
    held = signal_vector;
    @(posedge clk);
    #1;
    if (done) begin
      misses++;
      $display("MISS case %0d: done longer than one cycle", index);
    end
    repeat (3) @(posedge clk);
    #1;
    if (signal_vector !== held) begin
      misses++;
      $display("MISS case %0d: output not held", index);
    end
  endtask

  initial begin
    misses  = 0;
    checked = 0;
    reset   = 1'b1;
    start   = 1'b0;
    matrix  = '0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    if (done !== 1'b0) begin
      misses++;
      $display("MISS done not low after reset");
    end
    repeat (2) @(posedge clk);
    #1;

    for (int index = 0; index < CASES; index++) begin
      run_case(index);
      repeat (index % 5) @(posedge clk);
      #1;
    end

    $display("FIGURE cycles %0d", cycles_table[CASES-1]);
    $display("%0d cases, %0d misses", checked, misses);
    if (misses == 0 && checked == CASES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
