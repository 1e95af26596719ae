// ---------------------------------------------------------------------------
// rfe_channel.sv  Receive channel partition
// ---------------------------------------------------------------------------

module rfe_channel
  import rfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        ring_clk,
  input  logic                        ring_rst,

  input  logic                        cmd_valid,
  input  logic                        cmd_pass,
  input  logic                        cmd_flush,
  input  logic [6:0]                  cmd_chirp,
  input  logic [6:0]                  cmd_index,
  input  logic [COEF_W-1:0]           cmd_coef,
  input  logic [31:0]                 smp_data,

  output logic                        mag_valid,
  output logic [MAG_W-1:0]            mag_value,

  input  logic                        rd_valid,
  input  logic [6:0]                  rd_addr,
  input  logic                        rd_half,
  output logic [31:0]                 rd_data,

  input  logic                        ring_shift,
  input  logic                        ring_update,
  input  logic                        ring_in,
  output logic                        ring_out,

  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // =========================================================================
  // Pin registers
  // =========================================================================

  logic              cmd_valid_q;
  logic              cmd_pass_q;
  logic              cmd_flush_q;
  logic [6:0]        cmd_chirp_q;
  logic [6:0]        cmd_index_q;
  logic [COEF_W-1:0] cmd_coef_q;
  logic [31:0]       smp_data_q;
  logic              rd_valid_q;
  logic [6:0]        rd_addr_q;
  logic              rd_half_q;

  // The reset is registered at its pin like the command, so its tree to
  // every register of the partition has a whole cycle.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      rd_valid_q  <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      rd_valid_q  <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pass_q  <= cmd_pass;
    cmd_flush_q <= cmd_flush;
    cmd_chirp_q <= cmd_chirp;
    cmd_index_q <= cmd_index;
    cmd_coef_q  <= cmd_coef;
    smp_data_q  <= smp_data;
    rd_addr_q   <= rd_addr;
    rd_half_q   <= rd_half;
  end

  // =========================================================================
  // Window and engine
  // =========================================================================

  logic [31:0]         ct_read_word;
  logic                engine_advance;
  logic [6:0]          engine_in_position;
  logic signed [15:0]  engine_in_re;
  logic signed [15:0]  engine_in_im;
  logic [8:0]          engine_in_tag;
  logic                window_range_saturated;
  logic                window_doppler_saturated;

  rfe_window u_window (
    .clk               (clk),
    .rst               (rst_q),
    .cmd_valid         (cmd_valid_q),
    .cmd_pass          (cmd_pass_q),
    .cmd_flush         (cmd_flush_q),
    .cmd_chirp         (cmd_chirp_q),
    .cmd_index         (cmd_index_q),
    .cmd_coef          (cmd_coef_q),
    .smp_data          (smp_data_q),
    .ct_word           (ct_read_word),
    .advance           (engine_advance),
    .position          (engine_in_position),
    .sample_re         (engine_in_re),
    .sample_im         (engine_in_im),
    .tag               (engine_in_tag),
    .range_saturated   (window_range_saturated),
    .doppler_saturated (window_doppler_saturated)
  );

  logic                engine_out_valid;
  logic [6:0]          engine_out_position;
  logic signed [23:0]  engine_out_re;
  logic signed [23:0]  engine_out_im;
  logic [8:0]          engine_out_tag;

  rfe_fft_engine u_engine (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .advance      (engine_advance),
    .in_position  (engine_in_position),
    .in_re        (engine_in_re),
    .in_im        (engine_in_im),
    .in_tag       (engine_in_tag),
    .out_valid    (engine_out_valid),
    .out_position (engine_out_position),
    .out_re       (engine_out_re),
    .out_im       (engine_out_im),
    .out_tag      (engine_out_tag)
  );

  // =========================================================================
  // Output scaling
  // =========================================================================

  logic [3:0]          range_shift;
  logic [3:0]          doppler_shift;
  logic                scaled_valid;
  logic                scaled_pass;
  logic [6:0]          scaled_position;
  logic [6:0]          scaled_block;
  logic signed [15:0]  scaled_re;
  logic signed [15:0]  scaled_im;
  logic                scale_range_saturated;
  logic                scale_doppler_saturated;

  rfe_output_scale u_output_scale (
    .clk               (clk),
    .rst               (rst_q),
    .range_shift       (range_shift),
    .doppler_shift     (doppler_shift),
    .engine_valid      (engine_out_valid),
    .engine_position   (engine_out_position),
    .engine_re         (engine_out_re),
    .engine_im         (engine_out_im),
    .engine_tag        (engine_out_tag),
    .out_valid         (scaled_valid),
    .out_pass          (scaled_pass),
    .out_position      (scaled_position),
    .out_block         (scaled_block),
    .out_re            (scaled_re),
    .out_im            (scaled_im),
    .range_saturated   (scale_range_saturated),
    .doppler_saturated (scale_doppler_saturated)
  );

  logic range_output;
  logic doppler_output;

  assign range_output   = scaled_valid & ~scaled_pass;
  assign doppler_output = scaled_valid & scaled_pass;

  // =========================================================================
  // Corner-turn buffer
  // =========================================================================

  logic         ct_write_valid;
  logic [15:0]  ct_write_banks;
  logic [7:0]   ct_write_address;
  logic [127:0] ct_write_word;

  rfe_range_pack u_range_pack (
    .clk             (clk),
    .rst             (rst_q),
    .output_valid    (range_output),
    .output_position (scaled_position),
    .output_chirp    (scaled_block),
    .output_sample   ({scaled_im, scaled_re}),
    .write_valid     (ct_write_valid),
    .write_banks     (ct_write_banks),
    .write_address   (ct_write_address),
    .write_word      (ct_write_word)
  );

  logic ct_read_valid;

  assign ct_read_valid = cmd_valid_q & cmd_pass_q & ~cmd_flush_q;

  rfe_ct_buffer u_ct_buffer (
    .clk           (clk),
    .rst           (rst_q),
    .write_valid   (ct_write_valid),
    .write_banks   (ct_write_banks),
    .write_address (ct_write_address),
    .write_word    (ct_write_word),
    .read_valid    (ct_read_valid),
    .read_bank     (cmd_chirp_q[6:3]),
    .read_address  ({cmd_chirp_q[2:0], cmd_index_q[4:0]}),
    .read_lane     ({cmd_index_q[5], cmd_index_q[6]}),
    .read_word     (ct_read_word)
  );

  // =========================================================================
  // Doppler output
  // =========================================================================

  rfe_magnitude u_magnitude (
    .clk          (clk),
    .rst          (rst_q),
    .sample_valid (doppler_output),
    .sample_re    (scaled_re),
    .sample_im    (scaled_im),
    .mag_valid    (mag_valid),
    .mag_value    (mag_value)
  );

  rfe_reorder u_reorder (
    .clk            (clk),
    .rst            (rst_q),
    .write_valid    (doppler_output),
    .write_position (scaled_position),
    .write_half     (scaled_block[0]),
    .write_sample   ({scaled_im, scaled_re}),
    .read_valid     (rd_valid_q),
    .read_address   (rd_addr_q),
    .read_half      (rd_half_q),
    .read_sample    (rd_data)
  );

  // =========================================================================
  // Configuration ring
  // =========================================================================

  logic        ring_rst_sync;
  logic        node_clk_rst;
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [21:0] reg_wdata;
  logic [21:0] reg_rdata;

  // A ring reset alone clears the clk half of the handshake but keeps the
  // partition registers, which only rst clears.
  rfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_ring_rst_sync (
    .clk (clk),
    .rst (rst_q),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  assign node_clk_rst = rst_q | ring_rst_sync;

  rfe_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .clk         (clk),
    .clk_rst     (node_clk_rst),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  rfe_channel_regs u_regs (
    .clk               (clk),
    .rst               (rst_q),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .range_saturated   (window_range_saturated | scale_range_saturated),
    .doppler_saturated (window_doppler_saturated | scale_doppler_saturated),
    .range_shift       (range_shift),
    .doppler_shift     (doppler_shift)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
