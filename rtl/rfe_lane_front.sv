// ---------------------------------------------------------------------------
// rfe_lane_front.sv  Eight lane FIFOs and deskew
// ---------------------------------------------------------------------------

module rfe_lane_front
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_lane_a_wr,
  input  logic         rst_lane_a_rd,
  input  logic         rst_lane_b_wr,
  input  logic         rst_lane_b_rd,
  input  logic         rst_core,
  input  logic         lane_a_clk,
  input  logic [127:0] lane_a_data,
  input  logic [3:0]   lane_a_valid,
  input  logic [3:0]   lane_a_chirp,
  input  logic [3:0]   lane_a_frame,
  input  logic         lane_b_clk,
  input  logic [127:0] lane_b_data,
  input  logic [3:0]   lane_b_valid,
  input  logic [3:0]   lane_b_chirp,
  input  logic [3:0]   lane_b_frame,
  output logic         grp_valid,
  output logic [255:0] grp_data,
  output logic         grp_first,
  output logic         grp_frame,
  input  logic         grp_pop,
  output logic         stream_break,
  output logic         ev_marker_timeout,
  output logic         ev_marker_error,
  output logic         ev_lane_a_overflow,
  output logic         ev_lane_b_overflow
);

  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] head_chirp;
  logic [CHANNELS-1:0] head_frame;
  logic [CHANNELS-1:0] head_pop;
  logic [CHANNELS-1:0] overflow;

  // =========================================================================
  // Lane FIFOs
  // =========================================================================

  // PHY A, lanes 0 to 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_a
    rfe_lane_fifo u_fifo (
      .wr_clk     (lane_a_clk),
      .wr_rst     (rst_lane_a_wr),
      .wr_valid   (lane_a_valid[lane]),
      .wr_chirp   (lane_a_chirp[lane]),
      .wr_frame   (lane_a_frame[lane]),
      .wr_data    (lane_a_data[32*lane +: 32]),
      .clk        (clk),
      .rd_rst     (rst_lane_a_rd),
      .scan_en    (scan_en),
      .head_valid (head_valid[lane]),
      .head_chirp (head_chirp[lane]),
      .head_frame (head_frame[lane]),
      .head_data  (grp_data[32*lane +: 32]),
      .head_pop   (head_pop[lane]),
      .overflow   (overflow[lane])
    );
  end

  // PHY B, lanes 4 to 7
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_b
    rfe_lane_fifo u_fifo (
      .wr_clk     (lane_b_clk),
      .wr_rst     (rst_lane_b_wr),
      .wr_valid   (lane_b_valid[lane]),
      .wr_chirp   (lane_b_chirp[lane]),
      .wr_frame   (lane_b_frame[lane]),
      .wr_data    (lane_b_data[32*lane +: 32]),
      .clk        (clk),
      .rd_rst     (rst_lane_b_rd),
      .scan_en    (scan_en),
      .head_valid (head_valid[lane+4]),
      .head_chirp (head_chirp[lane+4]),
      .head_frame (head_frame[lane+4]),
      .head_data  (grp_data[32*(lane+4) +: 32]),
      .head_pop   (head_pop[lane+4]),
      .overflow   (overflow[lane+4])
    );
  end

  assign ev_lane_a_overflow = |overflow[3:0];
  assign ev_lane_b_overflow = |overflow[7:4];

  // =========================================================================
  // Deskew
  // =========================================================================

  rfe_deskew u_deskew (
    .clk               (clk),
    .rst_core          (rst_core),
    .lane_reset        (rst_lane_a_rd | rst_lane_b_rd),
    .head_valid        (head_valid),
    .head_chirp        (head_chirp),
    .head_frame        (head_frame),
    .head_pop          (head_pop),
    .grp_valid         (grp_valid),
    .grp_first         (grp_first),
    .grp_frame         (grp_frame),
    .grp_pop           (grp_pop),
    .stream_break      (stream_break),
    .ev_marker_timeout (ev_marker_timeout),
    .ev_marker_error   (ev_marker_error)
  );

endmodule
