// ============================================================================
// gate_activity.sv
// Gate, SRAM and register activity of the workload
// ============================================================================

// ============================================================================
// Clock gate counter
// ============================================================================
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles      = 0;
  longint unsigned open_cycles = 0;

  // The latch is transparent while clk is low, so the enable seen at the
  // rising edge decides whether the gated clock pulses in this cycle.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || test_enable === 1'b1) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final $display("ACTIVITY gate %m %0d %0d", open_cycles, cycles);

endmodule

// ============================================================================
// SRAM port counter
// ============================================================================
module sram_activity (
  input logic clk,
  input logic port0_enable,
  input logic port0_write,
  input logic port1_enable
);

  longint unsigned cycles       = 0;
  longint unsigned port0_cycles = 0;
  longint unsigned write_cycles = 0;
  longint unsigned port1_cycles = 0;
  longint unsigned busy_cycles  = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (port0_enable === 1'b1) begin
      port0_cycles <= port0_cycles + 1;
    end
    if (port0_enable === 1'b1 && port0_write === 1'b1) begin
      write_cycles <= write_cycles + 1;
    end
    if (port1_enable === 1'b1) begin
      port1_cycles <= port1_cycles + 1;
    end
    if (port0_enable === 1'b1 || port1_enable === 1'b1) begin
      busy_cycles <= busy_cycles + 1;
    end
  end

  final $display("ACTIVITY sram %m %0d %0d %0d %0d %0d", port0_cycles, write_cycles, port1_cycles,
                 busy_cycles, cycles);

endmodule

// ============================================================================
// Register dump
// ============================================================================
// The dump starts only with +dump=FILE, so that a run without it keeps the
// bench's speed.
module activity_dump;

  string path;

  initial begin
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, jialing_aoa_tb.dut);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

bind sram_512x32 sram_activity u_activity (
  .clk          (clk),
  .port0_enable (port0_enable),
  .port0_write  (port0_write),
  .port1_enable (port1_enable)
);

bind jialing_aoa activity_dump u_dump ();
