// ---------------------------------------------------------------------------
// rfe_east_port.sv  East output register with skid entry
// ---------------------------------------------------------------------------

module rfe_east_port
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  logic [17:0]            head_tag,
  input  logic [CHANNELS*32-1:0] head_data,
  output logic                   pop,
  output logic [CHANNELS*32-1:0] out_data,
  output logic [6:0]             out_range,
  output logic [6:0]             out_doppler,
  output logic [2:0]             out_tx,
  output logic                   out_last,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   frame_done
);

  localparam int WORD_W = CHANNELS * 32 + 18;

  // =========================================================================
  // Skid entry
  // =========================================================================

  // The FIFO is popped from registered state only, so out_ready reaches
  // nothing but the load enables of this stage. A word popped while the
  // port is stalled waits in the skid entry.
  logic              skid_valid_q;
  logic [WORD_W-1:0] skid_q;
  logic [WORD_W-1:0] head_word;
  logic              skid_clk;

  assign head_word = {head_data, head_tag};
  assign pop       = head_valid & ~skid_valid_q;

  rfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= head_word;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= ~out_ready;
    end else begin
      skid_valid_q <= pop & out_valid & ~out_ready;
    end
  end

  // =========================================================================
  // Output register
  // =========================================================================

  logic load;
  logic output_clk;

  assign load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid_q | head_valid;
    end
  end

  // The word register loads through clock gates, so out_ready, which
  // arrives 650 ps into the cycle, drives gate enables and not the select of
  // 273 flops. Each gate clocks a slice of at most 32 of them, so that its
  // clock pin sits close to its registers' arrival: a single gate ahead of a
  // deep tree took that tree's delay from the enable's time.
  localparam int SLICES  = CHANNELS + 1;
  localparam int SLICE_W = 32;

  logic [WORD_W-2:0] next_word;
  logic [WORD_W-2:0] word_q;

  assign next_word = skid_valid_q ? skid_q[WORD_W-1:1] : head_word[WORD_W-1:1];

  for (genvar s = 0; s < SLICES; s++) begin : g_out_slice
    localparam int LOW  = s * SLICE_W;
    localparam int HIGH = (s == SLICES - 1) ? WORD_W - 2 : LOW + SLICE_W - 1;

    logic slice_clk;

    rfe_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      word_q[HIGH:LOW] <= next_word[HIGH:LOW];
    end
  end

  assign {out_data, out_range, out_doppler, out_tx} = word_q;

  // The last-word flag has a reset and is cleared with out_valid, so it is
  // never unknown while no word has been shown
  logic next_last;

  assign next_last = skid_valid_q ? skid_q[0] : head_valid & head_word[0];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_last <= 1'b0;
    end else if (load) begin
      out_last <= next_last;
    end
  end

  // =========================================================================
  // Frame end
  // =========================================================================

  // The word after a frame's last word is never another last word, so the
  // last word has been taken once it leaves the register.
  logic last_shown;
  logic last_shown_q;

  assign last_shown = out_valid & out_last;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      last_shown_q <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      last_shown_q <= last_shown;
      frame_done   <= last_shown_q & ~last_shown;
    end
  end

endmodule
