// ============================================================================
// result_queue.sv
// Four-word result queue behind the result port
// ============================================================================

module result_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] word,
  output logic        full,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // The port register holds the oldest word, and up to three more wait in
  // the entries behind it.
  localparam int ENTRIES = 3;

  logic [63:0] entry [ENTRIES];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  stored;

  // ==========================================================================
  // Moves
  // ==========================================================================
  logic pop;
  logic port_free;
  logic load_port;
  logic load_from_entry;
  logic bypass;
  logic store;

  assign pop             = res_valid & res_ready;
  assign port_free       = ~res_valid | pop;
  assign load_from_entry = port_free & (stored != 2'd0);
  assign bypass          = port_free & (stored == 2'd0) & push;
  assign load_port       = load_from_entry | bypass;
  assign store           = push & ~bypass;

  assign full = res_valid & (stored == 2'(ENTRIES));

  // Ring pointers over three entries
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(ENTRIES - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
    end else begin
      if (load_from_entry) begin
        head <= next_slot(head);
      end
      if (store) begin
        tail <= next_slot(tail);
      end
      if (store && !load_from_entry) begin
        stored <= stored + 2'd1;
      end else if (load_from_entry && !store) begin
        stored <= stored - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] stored_word;

    assign entry_enable = store & (tail == 2'(k));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= word;
    end

    assign entry[k] = stored_word;
  end

  // ==========================================================================
  // Port register
  // ==========================================================================
  // res_valid also takes the pin, so no word is offered from the first edge
  // that samples rst_pin_n low.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || reset) begin
      res_valid <= 1'b0;
    end else if (port_free) begin
      res_valid <= load_port;
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // head never reaches 3; the read is still defined there, as entry 0, so
  // that no slot value is left open to the reading tool.
  logic [63:0] head_word;

  always_comb begin
    case (head)
      2'd1:    head_word = entry[1];
      2'd2:    head_word = entry[2];
      default: head_word = entry[0];
    endcase
  end

  always_ff @(posedge port_clk) begin
    res_data <= load_from_entry ? head_word : word;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) disable iff (reset) !(push && full));
  assert property (@(posedge clk) disable iff (reset) stored == 2'd0 || res_valid);

  // An offered word holds until taken
  assert property (@(posedge clk) !$past(res_valid && !res_ready && rst_pin_n && !reset) || (res_valid && res_data == $past(res_data)));

endmodule
