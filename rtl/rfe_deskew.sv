// ---------------------------------------------------------------------------
// rfe_deskew.sv  Chirp marker alignment of the eight lanes
// ---------------------------------------------------------------------------

module rfe_deskew
  import rfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core,
  input  logic                lane_reset,
  input  logic [CHANNELS-1:0] head_valid,
  input  logic [CHANNELS-1:0] head_chirp,
  input  logic [CHANNELS-1:0] head_frame,
  output logic [CHANNELS-1:0] head_pop,
  output logic                grp_valid,
  output logic                grp_first,
  output logic                grp_frame,
  input  logic                grp_pop,
  output logic                stream_break,
  output logic                ev_marker_timeout,
  output logic                ev_marker_error
);

  localparam int WAIT_W = $clog2(MARKER_WAIT);

  logic                aligned_q;
  logic [6:0]          sample_q;
  logic [WAIT_W-1:0]   wait_q;
  logic                lane_reset_q;
  logic                restart_q;

  // =========================================================================
  // Search
  // =========================================================================

  logic [CHANNELS-1:0] held;
  logic                all_held;
  logic                some_held;
  logic                timeout;
  logic [CHANNELS-1:0] search_pop;

  assign held      = head_valid & head_chirp;
  assign all_held  = &held;
  assign some_held = |held & ~all_held;
  assign timeout   = some_held & (wait_q == WAIT_W'(MARKER_WAIT - 1));

  // While either PHY is in reset every head is dropped without a flag, so the
  // other PHY's lanes keep draining and neither overflow nor time out.
  assign search_pop = head_valid & (~head_chirp | {CHANNELS{timeout | lane_reset}});

  always_ff @(posedge clk) begin
    if (rst_core | lane_reset | aligned_q | ~some_held | timeout) begin
      wait_q <= '0;
    end else begin
      wait_q <= wait_q + 1'b1;
    end
  end

  // =========================================================================
  // Aligned stream
  // =========================================================================

  logic all_valid;
  logic chirp_start;
  logic markers_ok;
  logic marker_error;

  assign all_valid   = &head_valid;
  assign chirp_start = sample_q == 7'd0;

  always_comb begin
    if (chirp_start) begin
      markers_ok = &head_chirp & (&head_frame | ~|head_frame);
    end else begin
      markers_ok = ~|head_chirp;
    end
  end

  assign marker_error = aligned_q & all_valid & ~markers_ok;

  assign grp_valid = aligned_q & all_valid & markers_ok & ~lane_reset;
  assign grp_first = chirp_start;
  assign grp_frame = chirp_start & head_frame[0];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      aligned_q <= 1'b0;
    end else if (lane_reset | marker_error) begin
      aligned_q <= 1'b0;
    end else if (~aligned_q & all_held) begin
      aligned_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core | ~aligned_q) begin
      sample_q <= '0;
    end else if (grp_pop) begin
      sample_q <= sample_q + 7'd1;
    end
  end

  // A failed group is dropped whole, so the search restarts from the next
  // marker instead of finding the same heads again.
  assign head_pop = aligned_q ? {CHANNELS{grp_pop | marker_error}} : search_pop;

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      lane_reset_q <= 1'b1;
    end else begin
      lane_reset_q <= lane_reset;
    end
  end

  // After any reset the lanes restart at unrelated times, so one marker pair
  // can straddle the release. The first timeout after a reset is therefore
  // taken silently, and later ones are flagged.
  always_ff @(posedge clk) begin
    if (rst_core | lane_reset) begin
      restart_q <= 1'b1;
    end else if (timeout | aligned_q) begin
      restart_q <= 1'b0;
    end
  end

  assign stream_break      = marker_error | (lane_reset & ~lane_reset_q);
  assign ev_marker_timeout = timeout & ~restart_q;
  assign ev_marker_error   = marker_error;

endmodule
