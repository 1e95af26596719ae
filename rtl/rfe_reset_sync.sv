// ---------------------------------------------------------------------------
// rfe_reset_sync.sv  Reset synchronizer, low-active input
// ---------------------------------------------------------------------------

module rfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Both stages take the raw reset as data, so assertion and release are
  // synchronous. The pulse must outlast two periods of this clock.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
