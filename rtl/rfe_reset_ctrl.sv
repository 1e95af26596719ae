// ---------------------------------------------------------------------------
// rfe_reset_ctrl.sv  Reset synchronizers and per-crossing resets
// ---------------------------------------------------------------------------

module rfe_reset_ctrl (
  input  logic clk,
  input  logic lane_a_clk,
  input  logic lane_b_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic lane_a_rst_n,
  input  logic lane_b_rst_n,
  input  logic ring_rst_n,
  output logic rst_core,
  output logic rst_lane_a_wr,
  output logic rst_lane_a_rd,
  output logic rst_lane_b_wr,
  output logic rst_lane_b_rd,
  output logic rst_ring,
  output logic rst_ring_core,
  output logic lane_a_in_reset,
  output logic lane_b_in_reset
);

  // Each raw reset is synchronized into its own domain and into every domain
  // that shares a crossing with it, and each crossing's two halves take the
  // OR of both resets. The minimum pulse (40 ns core and ring, 20 ns lane)
  // covers four periods of the slow clock, and the slow half is cleared by
  // the third edge after assertion, so it is cleared before the clk half can
  // be released. The slow half is released last and finds the clk half idle.

  // =========================================================================
  // Synchronizers
  // =========================================================================

  logic core_in_clk;
  logic core_in_lane_a;
  logic core_in_lane_b;
  logic core_in_ring;
  logic lane_a_in_lane_a;
  logic lane_a_in_clk;
  logic lane_b_in_lane_b;
  logic lane_b_in_clk;
  logic ring_in_ring;
  logic ring_in_clk;

  // Core reset
  rfe_reset_sync u_core_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_in_clk)
  );

  rfe_reset_sync u_core_lane_a (
    .clk   (lane_a_clk),
    .rst_n (rst_n),
    .rst   (core_in_lane_a)
  );

  rfe_reset_sync u_core_lane_b (
    .clk   (lane_b_clk),
    .rst_n (rst_n),
    .rst   (core_in_lane_b)
  );

  rfe_reset_sync u_core_ring (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .rst   (core_in_ring)
  );

  // Lane A reset
  rfe_reset_sync u_lane_a_lane_a (
    .clk   (lane_a_clk),
    .rst_n (lane_a_rst_n),
    .rst   (lane_a_in_lane_a)
  );

  rfe_reset_sync u_lane_a_clk (
    .clk   (clk),
    .rst_n (lane_a_rst_n),
    .rst   (lane_a_in_clk)
  );

  // Lane B reset
  rfe_reset_sync u_lane_b_lane_b (
    .clk   (lane_b_clk),
    .rst_n (lane_b_rst_n),
    .rst   (lane_b_in_lane_b)
  );

  rfe_reset_sync u_lane_b_clk (
    .clk   (clk),
    .rst_n (lane_b_rst_n),
    .rst   (lane_b_in_clk)
  );

  // Ring reset
  rfe_reset_sync u_ring_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_in_ring)
  );

  rfe_reset_sync u_ring_clk (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .rst   (ring_in_clk)
  );

  // =========================================================================
  // Reset drivers
  // =========================================================================

  // Each output is held one extra cycle after its synchronizers release, so
  // that the first accepted transfer falls on the fourth rising edge. The
  // assertion is not delayed, so the slow half is cleared one period before
  // the minimum pulse ends.

  logic core_hold_q;
  logic lane_a_rd_hold_q;
  logic lane_b_rd_hold_q;
  logic ring_core_hold_q;
  logic lane_a_wr_hold_q;
  logic lane_b_wr_hold_q;
  logic ring_hold_q;

  always_ff @(posedge clk) begin
    core_hold_q      <= core_in_clk;
    lane_a_rd_hold_q <= core_in_clk | lane_a_in_clk;
    lane_b_rd_hold_q <= core_in_clk | lane_b_in_clk;
    ring_core_hold_q <= core_in_clk | ring_in_clk;
  end

  always_ff @(posedge lane_a_clk) begin
    lane_a_wr_hold_q <= core_in_lane_a | lane_a_in_lane_a;
  end

  always_ff @(posedge lane_b_clk) begin
    lane_b_wr_hold_q <= core_in_lane_b | lane_b_in_lane_b;
  end

  always_ff @(posedge ring_clk) begin
    ring_hold_q <= core_in_ring | ring_in_ring;
  end

  assign rst_core      = core_in_clk | core_hold_q;
  assign rst_lane_a_rd = core_in_clk | lane_a_in_clk | lane_a_rd_hold_q;
  assign rst_lane_b_rd = core_in_clk | lane_b_in_clk | lane_b_rd_hold_q;
  assign rst_ring_core = core_in_clk | ring_in_clk | ring_core_hold_q;
  assign rst_lane_a_wr = core_in_lane_a | lane_a_in_lane_a | lane_a_wr_hold_q;
  assign rst_lane_b_wr = core_in_lane_b | lane_b_in_lane_b | lane_b_wr_hold_q;
  assign rst_ring      = core_in_ring | ring_in_ring | ring_hold_q;

  assign lane_a_in_reset = rst_lane_a_rd;
  assign lane_b_in_reset = rst_lane_b_rd;

endmodule
