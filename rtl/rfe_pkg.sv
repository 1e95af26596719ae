// ---------------------------------------------------------------------------
// rfe_pkg.sv  Shared sizes and pipeline constants
// ---------------------------------------------------------------------------

package rfe_pkg;

  // Frame
  localparam int CHIRPS         = 128;
  localparam int SAMPLES        = 128;
  localparam int CHANNELS       = 8;
  localparam int TRANSMITTERS   = 6;

  // Data path widths
  localparam int SAMPLE_W       = 16;
  localparam int ENGINE_W       = 24;
  localparam int COEF_W         = 16;
  localparam int TWIDDLE_W      = 16;
  localparam int MAG_W          = 32;
  localparam int SUM_W          = 35;

  // Engine timing, in advances
  localparam int ENGINE_LATENCY = 140;
  localparam int FLUSH_ADVANCES = 256;

  // Read-out: rd_data is valid this many cycles after the request cycle
  localparam int RD_LATENCY     = 3;

  // Deskew
  localparam int MARKER_WAIT    = 24;

  // Scan
  localparam int PART_SCAN_CHAINS = 22;
  localparam int TOP_SCAN_CHAINS  = 32;
  localparam int TOP_SCAN_PORTS   = TOP_SCAN_CHAINS + CHANNELS * PART_SCAN_CHAINS;

endpackage
