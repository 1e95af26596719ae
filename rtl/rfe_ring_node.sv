// ---------------------------------------------------------------------------
// rfe_ring_node.sv  Configuration ring node with clk handshake
// ---------------------------------------------------------------------------

module rfe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        clk,
  input  logic        clk_rst,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [21:0] reg_wdata,
  input  logic [21:0] reg_rdata
);

  // =========================================================================
  // Ring side
  // =========================================================================

  logic [31:0] shift_q;
  logic        request_q;
  logic        waiting_q;
  logic        acknowledge_sync;
  logic        accept;
  logic        respond;

  logic [21:0] response_q;
  logic        acknowledge_q;

  assign accept  = ring_update & ~ring_shift & shift_q[30] & ~waiting_q;
  assign respond = waiting_q & (acknowledge_sync == request_q);

  // Command register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shift_q <= '0;
    end else if (respond) begin
      shift_q <= {1'b0, shift_q[30:22], response_q};
    end else if (ring_shift) begin
      shift_q <= {shift_q[30:0], ring_in};
    end
  end

  assign ring_out = shift_q[31];

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
      waiting_q <= 1'b0;
    end else if (accept) begin
      request_q <= ~request_q;
      waiting_q <= 1'b1;
    end else if (respond) begin
      waiting_q <= 1'b0;
    end
  end

  rfe_sync u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // =========================================================================
  // Clock side
  // =========================================================================

  logic request_sync;
  logic request_seen_q;
  logic execute_q;
  logic capture_q;
  logic start;

  rfe_sync u_request_sync (
    .clk (clk),
    .rst (clk_rst),
    .d   (request_q),
    .q   (request_sync)
  );

  assign start = request_sync ^ request_seen_q;

  // Handshake sequence
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      request_seen_q <= 1'b0;
      execute_q      <= 1'b0;
      capture_q      <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      execute_q      <= start;
      capture_q      <= execute_q;
      acknowledge_q  <= acknowledge_q ^ capture_q;
    end
  end

  // The command copy is taken while the ring side holds the word still, and
  // its data field is reused to carry the response back.
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= shift_q[31];
      reg_addr  <= shift_q[29:22];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_q <= shift_q[21:0];
    end else if (capture_q) begin
      response_q <= reg_rdata;
    end
  end

  assign reg_valid = execute_q;
  assign reg_wdata = response_q;

endmodule
