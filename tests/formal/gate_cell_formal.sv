// ============================================================================
// gate_cell_formal.sv
// Open clock gate for the frame control proofs
// ============================================================================

// The gate is taken as always open. Only the sequencer's frame copy sits
// behind a gate here, and none of it reaches frame control.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic unused;

  assign unused = GATE ^ SCE;
  assign GCLK   = CLK;

endmodule
