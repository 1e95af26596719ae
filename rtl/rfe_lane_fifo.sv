// ---------------------------------------------------------------------------
// rfe_lane_fifo.sv  Lane sample FIFO, PHY clock to clk
// ---------------------------------------------------------------------------

module rfe_lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic        wr_chirp,
  input  logic        wr_frame,
  input  logic [31:0] wr_data,
  input  logic        clk,
  input  logic        rd_rst,
  input  logic        scan_en,
  output logic        head_valid,
  output logic        head_chirp,
  output logic        head_frame,
  output logic [31:0] head_data,
  input  logic        head_pop,
  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [3:0]             write_bin_q;
  logic [3:0]             write_gray_q;
  logic [3:0]             write_bin_next;
  logic [3:0]             read_gray_sync;
  logic                   full;
  logic                   write;
  logic                   overflow_toggle_q;
  logic [DEPTH-1:0][33:0] storage;

  logic [3:0]             read_bin_q;
  logic [3:0]             read_gray_q;
  logic [3:0]             read_bin_next;
  logic [3:0]             write_gray_sync;
  logic                   load;
  logic                   head_clk;

  // =========================================================================
  // Write side
  // =========================================================================

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    rfe_sync u_sync (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (read_gray_q[bit_index]),
      .q   (read_gray_sync[bit_index])
    );
  end

  assign full           = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write          = wr_valid & ~full;
  assign write_bin_next = write_bin_q + 4'd1;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Overflow toggle
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      overflow_toggle_q <= 1'b0;
    end else if (wr_valid & full) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  // Storage, one clock gate per entry
  genvar slot;

  for (slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry_q;

    rfe_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write & (write_bin_q[2:0] == slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {wr_frame, wr_chirp, wr_data};
    end

    assign storage[slot] = entry_q;
  end

  // =========================================================================
  // Read side
  // =========================================================================

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    rfe_sync u_sync (
      .clk (clk),
      .rst (rd_rst),
      .d   (write_gray_q[bit_index]),
      .q   (write_gray_sync[bit_index])
    );
  end

  assign load          = (read_gray_q != write_gray_sync) & (~head_valid | head_pop);
  assign read_bin_next = read_bin_q + 4'd1;

  // Read pointer
  always_ff @(posedge clk) begin
    if (rd_rst) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (load) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_rst) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  // Head register, loaded behind the synchronized write pointer
  rfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_frame, head_chirp, head_data} <= storage[read_bin_q[2:0]];
  end

  // =========================================================================
  // Overflow into clk
  // =========================================================================

  logic overflow_sync;
  logic overflow_seen_q;

  rfe_sync u_overflow_sync (
    .clk (clk),
    .rst (rd_rst),
    .d   (overflow_toggle_q),
    .q   (overflow_sync)
  );

  always_ff @(posedge clk) begin
    if (rd_rst) begin
      overflow_seen_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
    end
  end

  assign overflow = overflow_sync ^ overflow_seen_q;

endmodule
