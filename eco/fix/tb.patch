--- a/tb/jialing_aoa_tb.sv
+++ b/tb/jialing_aoa_tb.sv
@@ -30,6 +30,8 @@
   localparam int          BIT_OVERRUN   = 1;
   localparam int          BIT_CLIP      = 2;
   localparam int          BIT_RESULT    = 3;
+  localparam int          BIT_NO_PATH   = 4;
+  localparam logic [31:0] EVENT_BITS    = 32'h0000_001F;
 
   localparam logic [1:0]  OKAY          = 2'b00;
   localparam logic [1:0]  SLVERR        = 2'b10;
@@ -897,7 +899,7 @@
       fail($sformatf("write to %h answered %b", address, response));
     end
     case (word)
-      ADDR_IRQ_EN: shadow_irq_en = merge(shadow_irq_en, data, strobes) & 32'h0000_000F;
+      ADDR_IRQ_EN: shadow_irq_en = merge(shadow_irq_en, data, strobes) & EVENT_BITS;
       ADDR_DETECT: shadow_detect = merge(shadow_detect, data, strobes);
       ADDR_FLOOR:  shadow_floor  = merge(shadow_floor, data, strobes);
       ADDR_MUSIC:  shadow_music  = merge(shadow_music, data, strobes) & 32'h0000_FFFF;
@@ -1160,7 +1162,7 @@
       fail($sformatf("crossing offset %0d: STATUS %h does not match an ABORTS change of %0d",
                      offset, status, counted));
     end
-    if (status[3:1] !== 3'b000) begin
+    if (status[4:1] !== 4'b0000) begin
       fail($sformatf("crossing offset %0d: STATUS %h shows an event that was never raised", offset, status));
     end
     if (status[BIT_ABORT]) begin
@@ -1179,14 +1181,14 @@
 
     counts = "";
     reset_length = (core ? CORE_RESET_MIN : 2 * AXI_RESET_MIN) + 1;
-    reg_write(ADDR_STATUS, 32'hF);
-    reg_write(ADDR_IRQ_EN, 32'hE);
+    reg_write(ADDR_STATUS, EVENT_BITS);
+    reg_write(ADDR_IRQ_EN, 32'h1E);
     for (int parity = 0; parity < 2; parity++) begin
       for (int offset = first_offset; offset <= last_offset; offset++) begin
         irq_must_be_low = 1'b1;
         crossing_trial(core, axi, offset, parity, counted, raised);
         irq_must_be_low = 1'b0;
-        if (axi) reg_write(ADDR_IRQ_EN, 32'hE);
+        if (axi) reg_write(ADDR_IRQ_EN, 32'h1E);
 
         // Away from the reset an event is counted exactly, near it at most once
         settled_before = (offset > CROSSING_WINDOW);
@@ -1221,7 +1223,7 @@
     longint first_low;
     read_event_state();
     if (read_status != 0) reg_write(ADDR_STATUS, read_status);
-    reg_write(ADDR_IRQ_EN, 32'hF);
+    reg_write(ADDR_IRQ_EN, EVENT_BITS);
     core_wait(8);
     irq_must_be_low = 1'b1;
     first_low = core_cycle + 4;
@@ -1229,7 +1231,7 @@
     reset_pulse(core, axi, first_low, CORE_RESET_MIN, AXI_RESET_MIN);
     core_wait(24);
     axi_align();
-    if (axi) reg_write(ADDR_IRQ_EN, 32'hF);
+    if (axi) reg_write(ADDR_IRQ_EN, EVENT_BITS);
     core_wait(16);
     axi_align();
     reg_read(ADDR_STATUS, status);
@@ -1266,10 +1268,10 @@
                          write_latency_usual));
         end
         if (response !== OKAY) fail("write after rst_axi_n not answered OKAY");
-        shadow_irq_en = irq_enable & 32'hF;
+        shadow_irq_en = irq_enable & EVENT_BITS;
       end
     join
-    reg_expect(ADDR_IRQ_EN, irq_enable & 32'hF, "write at the first edge after rst_axi_n");
+    reg_expect(ADDR_IRQ_EN, irq_enable & EVENT_BITS, "write at the first edge after rst_axi_n");
 
     fork
       begin
@@ -1389,7 +1391,7 @@
     hold_flags = 1'b0;
     axi_align();
     reg_read(ADDR_STATUS, status);
-    if (status[3:0] !== 4'b1011) fail($sformatf("STATUS %h with a full queue, a dropped and an aborted frame",
+    if (status[4:0] !== 5'b01011) fail($sformatf("STATUS %h with a full queue, a dropped and an aborted frame",
                                                status));
     reg_expect(ADDR_RESULTS, 32'(counter_base[COUNT_RESULTS] + 4), "queue still full");
     reg_expect(ADDR_OVERRUNS, 32'(counter_base[COUNT_OVERRUNS] + 1), "dropped frame");
@@ -1571,7 +1573,7 @@
     if (irq !== 1'b1) fail("irq low after a clipped frame with its enable set");
     counters_expect("clipped frames");
     reg_read(ADDR_STATUS, status);
-    if (status[3:0] !== 4'b1101) fail($sformatf("STATUS %h after clipped frames", status));
+    if (status[4:0] !== 5'b01101) fail($sformatf("STATUS %h after clipped frames", status));
     reg_write(ADDR_STATUS, 32'h1 << BIT_CLIP);
     axi_wait(3);
     if (irq !== 1'b0) fail("irq stayed high after STATUS CLIP was cleared");
@@ -1802,7 +1804,7 @@
       reg_expect(address, shadow_of(address), "read back");
     end
     reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
-    reg_expect(ADDR_IRQ_EN, 32'hF, "unused IRQ_EN bits");
+    reg_expect(ADDR_IRQ_EN, EVENT_BITS, "unused IRQ_EN bits");
     reg_write(ADDR_MUSIC, 32'hFFFF_FFFF);
     reg_expect(ADDR_MUSIC, 32'hFFFF, "unused MUSIC bits");
     reg_write(ADDR_IRQ_EN, 32'h0);
@@ -1915,7 +1917,7 @@
 
     // The set edge of a STATUS bit is taken from irq, which follows it by
     // one clk_axi cycle, and calibrated on one abort
-    reg_write(ADDR_STATUS, 32'hF);
+    reg_write(ADDR_STATUS, EVENT_BITS);
     axi_wait(3);
     irq_rise_cycle = 0;
     event_edge = core_cycle + 10;
@@ -1929,7 +1931,7 @@
     // A W1C write at each axi edge around the hardware set of the same bit
     same_cycle = 0;
     for (int offset = -6; offset <= 6; offset += 2) begin
-      reg_write(ADDR_STATUS, 32'hF);
+      reg_write(ADDR_STATUS, EVENT_BITS);
       axi_wait(3);
       irq_rise_cycle = 0;
       event_edge = core_cycle + 24;
@@ -1955,7 +1957,7 @@
       end
     end
     if (same_cycle == 0) fail("no W1C write met the hardware set in one cycle");
-    reg_write(ADDR_STATUS, 32'hF);
+    reg_write(ADDR_STATUS, EVENT_BITS);
     reg_write(ADDR_IRQ_EN, 32'h0);
 
     // A read and a write of one register in one cycle, where the read
@@ -1985,7 +1987,7 @@
       if (data !== value_before) fail($sformatf("read in the cycle of a write to %h returned %h, not %h",
                                           target, data, value_before));
       if (target == ADDR_DETECT) shadow_detect = written;
-      if (target == ADDR_IRQ_EN) shadow_irq_en = written & 32'hF;
+      if (target == ADDR_IRQ_EN) shadow_irq_en = written & EVENT_BITS;
       reg_expect(target, target == ADDR_STATUS ? 32'h0 : shadow_of(target), "after the write");
     end
     counters_expect("end of the register run");
@@ -2114,6 +2116,209 @@
   endtask
 
   // ==========================================================================
+  // Run no_path
+  // ==========================================================================
+  localparam int PAIRS = 6;
+
+  task automatic run_no_path();
+    logic [31:0]  status;
+    logic [31:0]  status_before;
+    logic [1:0]   response;
+    logic [127:0] pair;
+    logic [31:0]  clip_bits [2];
+    bit           slot_no_path [2] = '{1'b0, 1'b1};
+    logic [31:0]  enable_data [8] = '{32'h1F, 32'h0F, 32'hFFFF_FFFF, 32'h10, 32'h00, 32'h0F, 32'h10,
+                                      32'hFFFF_FFEF};
+    logic [3:0]   enable_strobes [8] = '{4'hF, 4'hF, 4'hE, 4'hF, 4'hE, 4'h1, 4'h1, 4'hF};
+    longint       start;
+    longint       set_edge;
+    longint       predicted;
+    longint       accept_edge;
+    int           set_delay;
+    int           same_cycle;
+    string        outcomes;
+
+    load_case(0, "multipath_a");
+    load_case(1, "noise_only");
+    start_up();
+    counters_baseline();
+    ready_mode  = READY_HIGH;
+    gap_percent = 0;
+    for (int k = 0; k < 2; k++) begin
+      pair = case_memory[k * CASE_WORDS + FRAME_TAPS + 1];
+      if (pair[5] !== 1'b1 || pair[64 + 5] !== slot_no_path[k]) begin
+        fail($sformatf("case %s does not give NO_PATH %b", case_name[k], slot_no_path[k]));
+      end
+      clip_bits[k] = case_clipped[k] ? 32'h1 << BIT_CLIP : 32'h0;
+    end
+
+    // IRQ_EN NO_PATH with the other enables, byte 0 strobe and other targets
+    reg_expect(ADDR_STATUS, 0, "reset value");
+    reg_expect(ADDR_IRQ_EN, 0, "reset value");
+    foreach (enable_data[i]) begin
+      reg_write(ADDR_IRQ_EN, enable_data[i], enable_strobes[i]);
+      reg_expect(ADDR_IRQ_EN, shadow_irq_en, $sformatf("IRQ_EN write of %h, strobes %b", enable_data[i],
+                                                       enable_strobes[i]));
+    end
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH);
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_DETECT, DETECT_RESET);
+    reg_expect(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH, "IRQ_EN after writes to STATUS and DETECT");
+
+    // A word with a path sets RESULT alone, and irq stays low
+    irq_must_be_low = 1'b1;
+    send_frame(0);
+    wait_words("word with a path");
+    core_wait(20);
+    axi_align();
+    irq_must_be_low = 1'b0;
+    reg_expect(ADDR_STATUS, 32'h1 << BIT_RESULT | clip_bits[0], "word with a path");
+    reg_write(ADDR_STATUS, EVENT_BITS);
+
+    // A word without one sets NO_PATH with RESULT. The set edge is taken
+    // from irq on RESULT alone, and calibrates the solve of this case.
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_RESULT);
+    irq_rise_cycle = 0;
+    send_frame(1);
+    wait_words("word without a path");
+    core_wait(20);
+    axi_align();
+    if (irq_rise_cycle == 0) fail("irq never rose for an enabled RESULT");
+    set_delay = int'(irq_rise_cycle - 4 - last_tap_cycle);
+    reg_expect(ADDR_STATUS, 32'h1 << BIT_NO_PATH | 32'h1 << BIT_RESULT | clip_bits[1], "word without a path");
+
+    // W1C of bits 0 to 3 and of NO_PATH apart, and irq on IRQ_EN NO_PATH
+    reg_write(ADDR_STATUS, ~(32'h1 << BIT_NO_PATH));
+    reg_expect(ADDR_STATUS, 32'h1 << BIT_NO_PATH, "W1C of every bit but NO_PATH");
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH);
+    accept_edge = write_accept_cycle;
+    axi_wait(3);
+    if (irq_at(accept_edge + 2) !== 1'b0) fail("irq rose in the cycle after IRQ_EN NO_PATH was set");
+    if (irq_at(accept_edge + 4) !== 1'b1) fail("irq not high one cycle after IRQ_EN NO_PATH was set");
+    reg_write(ADDR_IRQ_EN, 32'h0F);
+    accept_edge = write_accept_cycle;
+    axi_wait(3);
+    if (irq_at(accept_edge + 2) !== 1'b1) fail("irq fell in the cycle after IRQ_EN NO_PATH was cleared");
+    if (irq_at(accept_edge + 4) !== 1'b0) fail("irq not low one cycle after IRQ_EN NO_PATH was cleared");
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH);
+    quick_abort();
+    core_wait(12);
+    axi_align();
+    reg_write(ADDR_STATUS, 32'h1 << BIT_NO_PATH, 4'hE);
+    reg_expect(ADDR_STATUS, 32'h1 << BIT_NO_PATH | 32'h1 << BIT_ABORT, "W1C of NO_PATH with no strobe");
+    reg_write(ADDR_STATUS, 32'h1 << BIT_NO_PATH);
+    accept_edge = write_accept_cycle;
+    axi_wait(3);
+    if (irq_at(accept_edge + 2) !== 1'b1) fail("irq fell in the cycle after STATUS NO_PATH was cleared");
+    if (irq_at(accept_edge + 4) !== 1'b0) fail("irq not low one cycle after STATUS NO_PATH was cleared");
+    reg_expect(ADDR_STATUS, 32'h1 << BIT_ABORT, "W1C of NO_PATH");
+    reg_write(ADDR_STATUS, EVENT_BITS);
+
+    // A W1C write of NO_PATH at each axi edge around its hardware set. The
+    // calibrated solve predicts the set, and irq on RESULT, which is set at
+    // the same edge and not written, shows where it came.
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_RESULT);
+    same_cycle = 0;
+    outcomes   = "";
+    for (int offset = 4; offset >= -4; offset -= 2) begin
+      reg_write(ADDR_STATUS, EVENT_BITS);
+      axi_wait(3);
+      irq_rise_cycle = 0;
+      send_frame(1);
+      predicted = last_tap_cycle + set_delay;
+      core_until(predicted + offset - 2 * write_latency_usual);
+      axi_write(ADDR_STATUS, 32'h1 << BIT_NO_PATH, 4'hF, response);
+      wait_words("W1C against the NO_PATH set");
+      core_wait(10);
+      axi_align();
+      reg_read(ADDR_STATUS, status);
+      set_edge = irq_rise_cycle - 4;
+      if (irq_rise_cycle == 0) begin
+        fail("irq never rose for an enabled RESULT");
+      end else if (set_edge != predicted) begin
+        fail($sformatf("STATUS set at core edge %0d, calibrated for %0d", set_edge, predicted));
+      end
+      if (write_accept_cycle == set_edge) same_cycle++;
+      outcomes = {outcomes, $sformatf(" %0d:%b", int'(write_accept_cycle - set_edge), status[BIT_NO_PATH])};
+      if (status[BIT_NO_PATH] !== (write_accept_cycle <= set_edge) || status[BIT_RESULT] !== 1'b1) begin
+        fail($sformatf("W1C of NO_PATH at core edge %0d, STATUS set at %0d: STATUS reads %h",
+                       write_accept_cycle, set_edge, status));
+      end
+    end
+    note($sformatf("NO_PATH after a W1C write at each offset from its set, in core cycles:%s", outcomes));
+    if (same_cycle == 0) fail("no W1C write met the NO_PATH set in one cycle");
+
+    // irq rises one cycle after the set of NO_PATH alone
+    reg_write(ADDR_STATUS, EVENT_BITS);
+    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH);
+    send_frame(1);
+    predicted = last_tap_cycle + set_delay;
+    wait_words("word for irq on NO_PATH");
+    core_wait(20);
+    axi_align();
+    if (irq_at(predicted + 2) !== 1'b0) fail("irq rose in the cycle after STATUS NO_PATH was set");
+    if (irq_at(predicted + 4) !== 1'b1) fail("irq not high one cycle after STATUS NO_PATH was set");
+
+    // rst_core_n alone keeps STATUS, IRQ_EN and irq
+    reg_read(ADDR_STATUS, status_before);
+    if (status_before !== (32'h1 << BIT_NO_PATH | 32'h1 << BIT_RESULT | clip_bits[1])) begin
+      fail($sformatf("STATUS %h before rst_core_n", status_before));
+    end
+    start = core_cycle;
+    reset_pulse(1'b1, 1'b0, core_cycle + 4, CORE_RESET_MIN, AXI_RESET_MIN);
+    core_wait(24);
+    axi_align();
+    for (longint e = start + 1; e < core_cycle; e++) begin
+      if (e % 2 == 1 && irq_at(e) !== 1'b1) fail($sformatf("irq low at core edge %0d around rst_core_n", e));
+    end
+    reg_expect(ADDR_STATUS, status_before, "rst_core_n alone");
+    reg_expect(ADDR_IRQ_EN, 32'h1 << BIT_NO_PATH, "rst_core_n alone");
+
+    // rst_axi_n clears NO_PATH and its enable
+    rst_axi_n = 1'b0;
+    axi_wait(AXI_RESET_MIN);
+    rst_axi_n = 1'b1;
+    counters_baseline();
+    core_wait(20);
+    axi_align();
+    if (irq !== 1'b0) fail("irq high after rst_axi_n");
+    reg_expect(ADDR_STATUS, 0, "rst_axi_n");
+    reg_expect(ADDR_IRQ_EN, 0, "rst_axi_n");
+
+    // Back-to-back solves with NO_PATH alternating. The queue is kept full,
+    // so each word waits in the solver while the next frame completes, and
+    // the solver starts that frame just after the push. STATUS is read once
+    // that frame's detection has ended, and must keep the pushed word's flag.
+    ready_mode = READY_LOW;
+    for (int f = 0; f < 6; f++) send_frame(f % 2);
+    core_wait(20);
+    ready_mode = READY_MANUAL;
+    res_ready  = 1'b0;
+    for (int p = 0; p < PAIRS; p++) begin
+      reg_write(ADDR_STATUS, EVENT_BITS);
+      core_wait(1);
+      res_ready = 1'b1;
+      core_wait(1);
+      res_ready = 1'b0;
+      core_wait(600);
+      axi_align();
+      reg_read(ADDR_STATUS, status);
+      if (status[BIT_NO_PATH] !== slot_no_path[p % 2] || status[BIT_RESULT] !== 1'b1) begin
+        fail($sformatf("pair %0d: STATUS %h for a word with NO_PATH %b", p, status, slot_no_path[p % 2]));
+      end
+      if (p < PAIRS - 1) begin
+        send_frame(p % 2);
+        core_wait(20);
+      end
+    end
+    ready_mode = READY_HIGH;
+    wait_words("back-to-back solves");
+    core_wait(20);
+    axi_align();
+    counters_expect("end of the NO_PATH run");
+  endtask
+
+  // ==========================================================================
   // Watchdog and verdict
   // ==========================================================================
   initial begin
@@ -2154,6 +2359,7 @@
       "settings":       run_settings();
       "music_edges":    run_music_edges();
       "axi":            run_axi();
+      "no_path":        run_no_path();
       "reset_core", "reset_axi", "reset_both":
                         run_reset(test_name != "reset_axi", test_name != "reset_core");
       default:          fail($sformatf("unknown run '%s'", test_name));
