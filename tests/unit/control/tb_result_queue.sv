// ============================================================================
// tb_result_queue.sv
// Result queue against a word-list model
// ============================================================================

module tb_result_queue;

  logic clk = 1'b0;

  initial begin
    forever begin
      #6;
      clk = ~clk;
    end
  end

  logic        rst_pin_n;
  logic        reset;
  logic        scan_en = 1'b0;
  logic        push;
  logic [63:0] word;
  logic        full;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  always @(posedge clk) reset <= ~rst_pin_n;

  result_queue dut (
    .clk       (clk),
    .reset     (reset),
    .rst_pin_n (rst_pin_n),
    .scan_en   (scan_en),
    .push      (push),
    .word      (word),
    .full      (full),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // ==========================================================================
  // Model
  // ==========================================================================
  logic [63:0] queue [$];
  bit          known    = 1'b0;
  bit          offer_ok = 1'b0;
  int          errors   = 0;

  int cover_full          = 0;
  int cover_push_pop      = 0;
  int cover_push_pop_one  = 0;
  int cover_reset_loaded  = 0;
  int cover_pin_edge      = 0;
  int words_taken         = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t %s", $time, what);
    end
  endtask

  bit previous_pin = 1'b1;

  always @(posedge clk) begin
    bit pop;

    // Ports before the edge
    if (known) begin
      if (res_valid !== (offer_ok && queue.size() > 0)) fail($sformatf("res_valid %b with %0d words", res_valid, queue.size()));
      if (full !== (offer_ok && queue.size() == 4))     fail($sformatf("full %b with %0d words", full, queue.size()));
      if (res_valid === 1'b1 && res_data !== queue[0])  fail($sformatf("res_data %h expected %h", res_data, queue[0]));
    end
    if (!previous_pin && res_valid === 1'b1) fail("word offered after an edge that sampled the reset pin low");
    if (!rst_pin_n && res_valid === 1'b1 && queue.size() > 0) cover_pin_edge++;

    pop = res_valid && res_ready;
    if (full && push) fail("bench pushed into a full queue");
    if (known && full) cover_full++;
    if (known && pop && push) cover_push_pop++;
    if (known && pop && push && queue.size() == 1) cover_push_pop_one++;

    // Edge
    if (reset) begin
      if (queue.size() > 0) cover_reset_loaded++;
      queue.delete();
      known = 1'b1;
    end else begin
      if (pop && queue.size() > 0) begin
        void'(queue.pop_front());
        words_taken++;
      end
      if (push) begin
        queue.push_back(word);
      end
    end
    offer_ok     = rst_pin_n && !reset;
    previous_pin = rst_pin_n;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int          push_percent  = 50;
  int          ready_percent = 50;
  logic [63:0] serial        = 64'd0;

  always @(posedge clk) begin
    #1;
    push = !full && $urandom_range(0, 99) < push_percent;
    if (push) begin
      serial = serial + 64'd1;
      word   = {32'($urandom), serial[31:0]};
    end else begin
      word = {$urandom, $urandom};
    end
    res_ready = $urandom_range(0, 99) < ready_percent;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  task automatic pulse_reset(input int length);
    rst_pin_n = 1'b0;
    cycles(length);
    rst_pin_n = 1'b1;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_pin_n = 1'b0;
    reset     = 1'b1;
    push      = 1'b0;
    word      = '0;
    res_ready = 1'b0;
    #2;
    cycles(4);
    rst_pin_n = 1'b1;

    // Fill and hold
    push_percent  = 100;
    ready_percent = 0;
    cycles(20);
    ready_percent = 100;
    cycles(20);

    // Stream and random traffic with resets
    for (int round = 0; round < 40; round++) begin
      push_percent  = $urandom_range(10, 100);
      ready_percent = $urandom_range(0, 100);
      cycles($urandom_range(20, 200));
      if (round % 3 == 0) begin
        pulse_reset(round % 2 == 0 ? 4 : 1);
      end
    end

    ready_percent = 100;
    push_percent  = 0;
    cycles(20);

    $display("COVER full %0d push_pop %0d push_pop_one %0d reset_loaded %0d pin_edge %0d taken %0d",
             cover_full, cover_push_pop, cover_push_pop_one, cover_reset_loaded, cover_pin_edge, words_taken);
    if (cover_full == 0 || cover_push_pop == 0 || cover_push_pop_one == 0 || cover_reset_loaded == 0) begin
      fail("a listed case was never reached");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
