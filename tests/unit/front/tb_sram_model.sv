// ============================================================================
// tb_sram_model.sv
// Read, write and hold windows of the SRAM model
// ============================================================================

`timescale 1ns / 1ps

module tb_sram_model;

  logic        clk = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'hf;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic [31:0] dout0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;
  logic [31:0] dout1;

  int errors = 0;
  bit check_x;

  always #5 clk = ~clk;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  task automatic expect_data(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("ERROR at %0t: %s is %h, expected %h", $time, name, seen, expected);
    end
  endtask

  task automatic expect_unknown(input string name, input logic [31:0] seen);
    if (check_x && !$isunknown(seen)) begin
      errors++;
      $display("ERROR at %0t: %s is %h, expected unknown", $time, name, seen);
    end
  endtask

  initial begin
    check_x = $test$plusargs("check_x");

    // Full and masked writes
    @(negedge clk);
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = 9'd5;
    din0 = 32'h1122_3344;
    @(negedge clk);
    addr0 = 9'd6;
    din0 = 32'haabb_ccdd;
    @(negedge clk);
    wmask0 = 4'b0101;
    din0 = 32'h5566_7788;

    // Reads on both ports
    @(negedge clk);
    web0 = 1'b1;
    wmask0 = 4'hf;
    addr0 = 9'd5;
    csb1 = 1'b0;
    addr1 = 9'd6;
    @(negedge clk);
    csb0 = 1'b1;
    csb1 = 1'b1;
    expect_unknown("dout0 before the read delay", dout0);
    #1.5;
    expect_data("dout0", dout0, 32'h1122_3344);
    expect_data("dout1", dout1, 32'haa66_cc88);
    @(posedge clk);
    expect_data("dout0 at the edge", dout0, 32'h1122_3344);
    expect_data("dout1 at the edge", dout1, 32'haa66_cc88);
    #0.5;
    expect_unknown("dout0 after the edge", dout0);
    expect_unknown("dout1 after the edge", dout1);

    // Port 1 read of the address written in the same cycle
    @(negedge clk);
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = 9'd7;
    din0 = 32'hcafe_f00d;
    csb1 = 1'b0;
    addr1 = 9'd7;
    @(negedge clk);
    csb0 = 1'b1;
    addr1 = 9'd7;
    #1.5;
    expect_unknown("dout1 on a clash", dout1);
    @(negedge clk);
    csb1 = 1'b1;
    #1.5;
    expect_data("dout1 after the clash", dout1, 32'hcafe_f00d);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
