// ============================================================================
// jialing_pkg.sv
// Shared sizes, register map and result word layout
// ============================================================================

package jialing_pkg;

  // Frame and memories
  localparam int ANTENNAS      = 4;
  localparam int TAPS          = 512;
  localparam int SEGMENTS      = 8;
  localparam int TAP_BITS      = 9;
  localparam int SAMPLE_BITS   = 16;

  // Cycles from a requester's rd_en to its registered read data
  localparam int READ_LATENCY  = 4;

  // Detector
  localparam int POWER_BITS    = 34;
  localparam int FRACTION_BITS = 6;

  // Covariance matrix to the Jacobi solver
  localparam int MATRIX_BITS   = 18;
  localparam int MATRIX_WORDS  = 16;

  // Signal eigenvector to the MUSIC scan
  localparam int VECTOR_BITS   = 16;

  // Phase differences and azimuth
  localparam int PHASE_BITS    = 8;
  localparam int AZIMUTH_BINS  = 64;
  localparam int AZIMUTH_BITS  = 11;

  // Jacobi schedule
  localparam int SWEEPS        = 6;
  localparam int STEP_CYCLES   = 21;

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------
  localparam int RES_FRAME_LSB    = 56;
  localparam int RES_PATH_LSB     = 41;
  localparam int RES_AZIMUTH_LSB  = 30;
  localparam int RES_PHASE1_LSB   = 22;
  localparam int RES_PHASE2_LSB   = 14;
  localparam int RES_PHASE3_LSB   = 6;
  localparam int RES_NO_PATH      = 5;
  localparam int RES_SHORT_NOISE  = 4;
  localparam int RES_CLIPPED      = 3;
  localparam int RES_OVERRUN      = 2;
  localparam int RES_ABORTED      = 1;
  localparam int RES_FLAT         = 0;

  // --------------------------------------------------------------------------
  // Register map (byte addresses)
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_STATUS    = 8'h04;
  localparam logic [7:0] REG_IRQ_EN    = 8'h08;
  localparam logic [7:0] REG_DETECT    = 8'h0C;
  localparam logic [7:0] REG_FLOOR     = 8'h10;
  localparam logic [7:0] REG_MUSIC     = 8'h14;
  localparam logic [7:0] REG_RESULTS   = 8'h18;
  localparam logic [7:0] REG_ABORTS    = 8'h1C;
  localparam logic [7:0] REG_OVERRUNS  = 8'h20;
  localparam logic [7:0] REG_CLIPS     = 8'h24;

  localparam logic [31:0] ID_VALUE       = 32'h4A41_4F41;
  localparam logic [31:0] DETECT_DEFAULT = 32'h1040_4080;
  localparam logic [31:0] FLOOR_DEFAULT  = 32'h0001_0000;
  localparam logic [31:0] MUSIC_DEFAULT  = 32'h0000_0400;

  // STATUS and IRQ_EN bits
  localparam int ST_ABORT   = 0;
  localparam int ST_OVERRUN = 1;
  localparam int ST_CLIP    = 2;
  localparam int ST_RESULT  = 3;

  // Solver settings, copied once a frame at the start of its solve
  typedef struct packed {
    logic [7:0]  threshold;     // Q4.4 factor over the noise floor
    logic [7:0]  noise_taps;    // noise region length
    logic [7:0]  window_taps;   // search window length
    logic [7:0]  min_noise;     // fewest noise taps for a measured floor
    logic [31:0] floor;         // programmed floor, power units
    logic [15:0] flat_limit;    // MUSIC flat-spectrum limit
  } settings_t;

endpackage
