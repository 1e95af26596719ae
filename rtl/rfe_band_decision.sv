// ---------------------------------------------------------------------------
// rfe_band_decision.sv  Channel sum, band costs and rotation choice
// ---------------------------------------------------------------------------

module rfe_band_decision
  import rfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_core,
  input  logic                      scan_en,
  input  logic [5:0]                cfg_empty,
  input  logic                      mag_valid,
  input  logic [CHANNELS*MAG_W-1:0] mag_value,
  output logic                      dec_valid,
  output logic [2:0]                dec_rotation
);

  localparam int COST_W = SUM_W + 1;

  // =========================================================================
  // Channel sum
  // =========================================================================

  logic [MAG_W:0]   pair_sum_q [4];
  logic [MAG_W+1:0] quad_sum_q [2];
  logic [SUM_W-1:0] channel_sum_q;
  logic [2:0]       sum_valid_q;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum_q[i] <= mag_value[2*i*MAG_W +: MAG_W] + (MAG_W+1)'(mag_value[(2*i+1)*MAG_W +: MAG_W]);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    always_ff @(posedge clk) begin
      quad_sum_q[i] <= pair_sum_q[2*i] + (MAG_W+2)'(pair_sum_q[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    channel_sum_q <= quad_sum_q[0] + SUM_W'(quad_sum_q[1]);
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      sum_valid_q <= '0;
    end else begin
      sum_valid_q <= {sum_valid_q[1:0], mag_valid};
    end
  end

  // =========================================================================
  // Cost accumulation
  // =========================================================================

  // Each channel sum is added straight into the two rotations that count
  // its band, cost(band - e1) and cost(band - e2), instead of storing eight
  // band powers. Output q of a run holds band {q[0], q[1], q[2]}.
  logic              sum_valid;
  logic [2:0]        run_q;
  logic [2:0]        band;
  logic [2:0]        first_slot;
  logic [2:0]        second_slot;
  logic [COST_W-1:0] addend;
  logic              run_end;
  logic              run_end_q;
  logic [7:0]        fresh_q;
  logic [COST_W-1:0] cost [8];

  assign sum_valid   = sum_valid_q[2];
  assign band        = {run_q[0], run_q[1], run_q[2]};
  assign first_slot  = band - cfg_empty[2:0];
  assign second_slot = band - cfg_empty[5:3];
  assign run_end     = sum_valid & (run_q == 3'd7);

  // Equal empty bands hit one slot with both terms
  assign addend = (cfg_empty[2:0] == cfg_empty[5:3]) ? {channel_sum_q, 1'b0} : COST_W'(channel_sum_q);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      run_q <= '0;
    end else if (sum_valid) begin
      run_q <= run_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      run_end_q <= 1'b0;
    end else begin
      run_end_q <= run_end;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_cost
    logic              hit;
    logic              gated_clk;
    logic [COST_W-1:0] cost_q;

    assign hit = sum_valid & ((first_slot == 3'(r)) | (second_slot == 3'(r)));

    always_ff @(posedge clk) begin
      if (rst_core | run_end) begin
        fresh_q[r] <= 1'b1;
      end else if (hit) begin
        fresh_q[r] <= 1'b0;
      end
    end

    rfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      cost_q <= (fresh_q[r] ? '0 : cost_q) + addend;
    end

    assign cost[r] = cost_q;
  end

  // =========================================================================
  // Least cost
  // =========================================================================

  // The left operand of every compare has the lower rotation and wins a tie
  logic [COST_W-1:0] min_pair_q [4];
  logic [3:0]        pick_pair_q;
  logic [COST_W-1:0] min_quad_q [2];
  logic [1:0]        pick_quad_q [2];
  logic [1:0]        compare_valid_q;

  for (genvar i = 0; i < 4; i++) begin : g_min_pair
    logic right;

    assign right = cost[2*i+1] < cost[2*i];

    always_ff @(posedge clk) begin
      min_pair_q[i]  <= right ? cost[2*i+1] : cost[2*i];
      pick_pair_q[i] <= right;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_min_quad
    logic right;

    assign right = min_pair_q[2*i+1] < min_pair_q[2*i];

    always_ff @(posedge clk) begin
      min_quad_q[i]  <= right ? min_pair_q[2*i+1] : min_pair_q[2*i];
      pick_quad_q[i] <= right ? {1'b1, pick_pair_q[2*i+1]} : {1'b0, pick_pair_q[2*i]};
    end
  end

  logic right_half;

  assign right_half = min_quad_q[1] < min_quad_q[0];

  always_ff @(posedge clk) begin
    dec_rotation <= right_half ? {1'b1, pick_quad_q[1]} : {1'b0, pick_quad_q[0]};
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      compare_valid_q <= '0;
      dec_valid       <= 1'b0;
    end else begin
      compare_valid_q <= {compare_valid_q[0], run_end_q};
      dec_valid       <= compare_valid_q[1];
    end
  end

endmodule
