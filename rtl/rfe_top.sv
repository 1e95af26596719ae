// ---------------------------------------------------------------------------
// rfe_top.sv  Fujieda-RFE top level
// ---------------------------------------------------------------------------

module rfe_top
  import rfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_shift,
  input  logic                      ring_update,
  input  logic                      ring_in,
  output logic                      ring_out,
  input  logic                      scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out,
  input  logic                      lane_a_clk,
  input  logic                      lane_a_rst_n,
  input  logic [127:0]              lane_a_data,
  input  logic [3:0]                lane_a_valid,
  input  logic [3:0]                lane_a_chirp,
  input  logic [3:0]                lane_a_frame,
  input  logic                      lane_b_clk,
  input  logic                      lane_b_rst_n,
  input  logic [127:0]              lane_b_data,
  input  logic [3:0]                lane_b_valid,
  input  logic [3:0]                lane_b_chirp,
  input  logic [3:0]                lane_b_frame,
  output logic [255:0]              out_data,
  output logic [6:0]                out_range,
  output logic [6:0]                out_doppler,
  output logic [2:0]                out_tx,
  output logic                      out_last,
  output logic                      out_valid,
  input  logic                      out_ready
);

  // Request to FIFO write: spine stage, partition read, two return stages
  localparam int RETURN_DELAY   = 1 + RD_LATENCY + 2;

  // One word for each cycle of the credit loop (request register, return,
  // pop, credit return and its register at the read-out), so that a request
  // can leave every cycle
  localparam int OUT_FIFO_DEPTH = RETURN_DELAY + 5;

  // =========================================================================
  // Resets
  // =========================================================================

  logic rst_core;
  logic rst_lane_a_wr;
  logic rst_lane_a_rd;
  logic rst_lane_b_wr;
  logic rst_lane_b_rd;
  logic rst_ring;
  logic rst_ring_core;
  logic lane_a_in_reset;
  logic lane_b_in_reset;

  rfe_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .lane_a_clk      (lane_a_clk),
    .lane_b_clk      (lane_b_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .lane_a_rst_n    (lane_a_rst_n),
    .lane_b_rst_n    (lane_b_rst_n),
    .ring_rst_n      (ring_rst_n),
    .rst_core        (rst_core),
    .rst_lane_a_wr   (rst_lane_a_wr),
    .rst_lane_a_rd   (rst_lane_a_rd),
    .rst_lane_b_wr   (rst_lane_b_wr),
    .rst_lane_b_rd   (rst_lane_b_rd),
    .rst_ring        (rst_ring),
    .rst_ring_core   (rst_ring_core),
    .lane_a_in_reset (lane_a_in_reset),
    .lane_b_in_reset (lane_b_in_reset)
  );

  // =========================================================================
  // Capture lanes
  // =========================================================================

  logic                   grp_valid;
  logic [CHANNELS*32-1:0] grp_data;
  logic                   grp_first;
  logic                   grp_frame;
  logic                   grp_pop;
  logic                   stream_break;
  logic                   lane_marker_timeout;
  logic                   lane_marker_error;
  logic                   lane_a_overflow;
  logic                   lane_b_overflow;

  rfe_lane_front u_lane_front (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_lane_a_wr      (rst_lane_a_wr),
    .rst_lane_a_rd      (rst_lane_a_rd),
    .rst_lane_b_wr      (rst_lane_b_wr),
    .rst_lane_b_rd      (rst_lane_b_rd),
    .rst_core           (rst_core),
    .lane_a_clk         (lane_a_clk),
    .lane_a_data        (lane_a_data),
    .lane_a_valid       (lane_a_valid),
    .lane_a_chirp       (lane_a_chirp),
    .lane_a_frame       (lane_a_frame),
    .lane_b_clk         (lane_b_clk),
    .lane_b_data        (lane_b_data),
    .lane_b_valid       (lane_b_valid),
    .lane_b_chirp       (lane_b_chirp),
    .lane_b_frame       (lane_b_frame),
    .grp_valid          (grp_valid),
    .grp_data           (grp_data),
    .grp_first          (grp_first),
    .grp_frame          (grp_frame),
    .grp_pop            (grp_pop),
    .stream_break       (stream_break),
    .ev_marker_timeout  (lane_marker_timeout),
    .ev_marker_error    (lane_marker_error),
    .ev_lane_a_overflow (lane_a_overflow),
    .ev_lane_b_overflow (lane_b_overflow)
  );

  // =========================================================================
  // Configuration
  // =========================================================================

  logic        cfg_enable;
  logic [17:0] cfg_code;
  logic [5:0]  cfg_empty;
  logic        win_wr_en;
  logic [6:0]  win_wr_addr;
  logic [15:0] win_wr_data;
  logic [6:0]  win_rd_addr;
  logic [15:0] win_rd_data;
  logic        top_ring_out;
  logic        frame_drop;
  logic        capture_abort;
  logic        frame_marker_error;
  logic        frame_done;

  rfe_top_regs u_top_regs (
    .ring_clk           (ring_clk),
    .ring_rst           (rst_ring),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_in            (ring_in),
    .ring_out           (top_ring_out),
    .clk                (clk),
    .clk_rst            (rst_ring_core),
    .rst_core           (rst_core),
    .cfg_enable         (cfg_enable),
    .cfg_code           (cfg_code),
    .cfg_empty          (cfg_empty),
    .win_wr_en          (win_wr_en),
    .win_wr_addr        (win_wr_addr),
    .win_wr_data        (win_wr_data),
    .win_rd_addr        (win_rd_addr),
    .win_rd_data        (win_rd_data),
    .ev_frame_drop      (frame_drop),
    .ev_marker_timeout  (lane_marker_timeout),
    .ev_marker_error    (lane_marker_error | frame_marker_error),
    .ev_lane_a_overflow (lane_a_overflow),
    .ev_lane_b_overflow (lane_b_overflow),
    .ev_capture_abort   (capture_abort),
    .ev_frame_done      (frame_done)
  );

  logic [6:0]        win_seq_addr;
  logic [COEF_W-1:0] cmd_coef;

  rfe_window_table u_window_table (
    .clk      (clk),
    .rst_core (rst_core),
    .scan_en  (scan_en),
    .wr_en    (win_wr_en),
    .wr_addr  (win_wr_addr),
    .wr_data  (win_wr_data),
    .seq_addr (win_seq_addr),
    .seq_coef (cmd_coef),
    .reg_addr (win_rd_addr),
    .reg_data (win_rd_data)
  );

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic                   cmd_valid;
  logic                   cmd_pass;
  logic                   cmd_flush;
  logic [6:0]             cmd_chirp;
  logic [6:0]             cmd_index;
  logic [CHANNELS*32-1:0] smp_data;
  logic                   readout_bin_done;

  logic                   stage_valid;
  logic [CHANNELS*32-1:0] stage_data;
  logic                   stage_first;
  logic                   stage_frame;
  logic                   stage_break;
  logic                   stage_lane_a_reset;
  logic                   stage_lane_b_reset;

  rfe_group_stage u_group_stage (
    .clk                (clk),
    .rst_core           (rst_core),
    .grp_valid          (grp_valid),
    .grp_data           (grp_data),
    .grp_first          (grp_first),
    .grp_frame          (grp_frame),
    .stream_break       (stream_break),
    .lane_a_in_reset    (lane_a_in_reset),
    .lane_b_in_reset    (lane_b_in_reset),
    .grp_pop            (grp_pop),
    .stage_valid        (stage_valid),
    .stage_data         (stage_data),
    .stage_first        (stage_first),
    .stage_frame        (stage_frame),
    .stage_break        (stage_break),
    .stage_lane_a_reset (stage_lane_a_reset),
    .stage_lane_b_reset (stage_lane_b_reset)
  );

  rfe_sequencer u_sequencer (
    .clk              (clk),
    .rst_core         (rst_core),
    .cfg_enable       (cfg_enable),
    .lane_a_in_reset  (stage_lane_a_reset),
    .lane_b_in_reset  (stage_lane_b_reset),
    .grp_valid        (stage_valid),
    .grp_data         (stage_data),
    .grp_first        (stage_first),
    .grp_frame        (stage_frame),
    .stream_break     (stage_break),
    .readout_bin_done (readout_bin_done),
    .frame_done       (frame_done),
    .win_addr         (win_seq_addr),
    .cmd_valid        (cmd_valid),
    .cmd_pass         (cmd_pass),
    .cmd_flush        (cmd_flush),
    .cmd_chirp        (cmd_chirp),
    .cmd_index        (cmd_index),
    .smp_data         (smp_data),
    .ev_frame_drop    (frame_drop),
    .ev_capture_abort (capture_abort),
    .ev_marker_error  (frame_marker_error)
  );

  // =========================================================================
  // Read-out
  // =========================================================================

  logic       dec_valid;
  logic [2:0] dec_rotation;
  logic       credit_return;
  logic       rd_valid;
  logic [6:0] rd_addr;
  logic       rd_half;
  logic [6:0] tag_range;
  logic [6:0] tag_doppler;
  logic [2:0] tag_tx;
  logic       tag_last;

  rfe_readout #(
    .FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_readout (
    .clk           (clk),
    .rst_core      (rst_core),
    .cfg_code      (cfg_code),
    .dec_valid     (dec_valid),
    .dec_rotation  (dec_rotation),
    .credit_return (credit_return),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_half       (rd_half),
    .tag_range     (tag_range),
    .tag_doppler   (tag_doppler),
    .tag_tx        (tag_tx),
    .tag_last      (tag_last),
    .bin_done      (readout_bin_done)
  );

  // =========================================================================
  // Spine
  // =========================================================================

  logic [CHANNELS-1:0]        part_cmd_valid;
  logic [CHANNELS-1:0]        part_cmd_pass;
  logic [CHANNELS-1:0]        part_cmd_flush;
  logic [CHANNELS*7-1:0]      part_cmd_chirp;
  logic [CHANNELS*7-1:0]      part_cmd_index;
  logic [CHANNELS*COEF_W-1:0] part_cmd_coef;
  logic [CHANNELS*32-1:0]     part_smp_data;
  logic [CHANNELS-1:0]        part_rd_valid;
  logic [CHANNELS*7-1:0]      part_rd_addr;
  logic [CHANNELS-1:0]        part_rd_half;
  logic [CHANNELS-1:0]        part_mag_valid;
  logic [CHANNELS*MAG_W-1:0]  part_mag_value;
  logic [CHANNELS*32-1:0]     part_rd_data;
  logic [CHANNELS-1:0]        center_mag_valid;
  logic [CHANNELS*MAG_W-1:0]  center_mag_value;
  logic [CHANNELS*32-1:0]     return_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_spine
    rfe_spine_cmd u_spine_cmd (
      .clk         (clk),
      .cmd_valid   (cmd_valid),
      .cmd_pass    (cmd_pass),
      .cmd_flush   (cmd_flush),
      .cmd_chirp   (cmd_chirp),
      .cmd_index   (cmd_index),
      .cmd_coef    (cmd_coef),
      .smp_data    (smp_data[32*c +: 32]),
      .rd_valid    (rd_valid),
      .rd_addr     (rd_addr),
      .rd_half     (rd_half),
      .cmd_valid_q (part_cmd_valid[c]),
      .cmd_pass_q  (part_cmd_pass[c]),
      .cmd_flush_q (part_cmd_flush[c]),
      .cmd_chirp_q (part_cmd_chirp[7*c +: 7]),
      .cmd_index_q (part_cmd_index[7*c +: 7]),
      .cmd_coef_q  (part_cmd_coef[COEF_W*c +: COEF_W]),
      .smp_data_q  (part_smp_data[32*c +: 32]),
      .rd_valid_q  (part_rd_valid[c]),
      .rd_addr_q   (part_rd_addr[7*c +: 7]),
      .rd_half_q   (part_rd_half[c])
    );

    rfe_spine_mag u_spine_mag (
      .clk         (clk),
      .mag_valid   (part_mag_valid[c]),
      .mag_value   (part_mag_value[MAG_W*c +: MAG_W]),
      .rd_data     (part_rd_data[32*c +: 32]),
      .mag_valid_q (center_mag_valid[c]),
      .mag_value_q (center_mag_value[MAG_W*c +: MAG_W]),
      .rd_data_q   (return_data[32*c +: 32])
    );
  end

  // =========================================================================
  // Partitions
  // =========================================================================

  // Ring order: top node, u_channel0 to u_channel7, ring_out
  logic [CHANNELS-1:0] ring_chain;

  assign ring_out = ring_chain[CHANNELS-1];

  // Chains 0 to TOP_SCAN_CHAINS - 1 are stitched in the layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  rfe_channel u_channel0 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[0]),
    .cmd_pass    (part_cmd_pass[0]),
    .cmd_flush   (part_cmd_flush[0]),
    .cmd_chirp   (part_cmd_chirp[7*0 +: 7]),
    .cmd_index   (part_cmd_index[7*0 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*0 +: COEF_W]),
    .smp_data    (part_smp_data[32*0 +: 32]),
    .mag_valid   (part_mag_valid[0]),
    .mag_value   (part_mag_value[MAG_W*0 +: MAG_W]),
    .rd_valid    (part_rd_valid[0]),
    .rd_addr     (part_rd_addr[7*0 +: 7]),
    .rd_half     (part_rd_half[0]),
    .rd_data     (part_rd_data[32*0 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (top_ring_out),
    .ring_out    (ring_chain[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel1 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[1]),
    .cmd_pass    (part_cmd_pass[1]),
    .cmd_flush   (part_cmd_flush[1]),
    .cmd_chirp   (part_cmd_chirp[7*1 +: 7]),
    .cmd_index   (part_cmd_index[7*1 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*1 +: COEF_W]),
    .smp_data    (part_smp_data[32*1 +: 32]),
    .mag_valid   (part_mag_valid[1]),
    .mag_value   (part_mag_value[MAG_W*1 +: MAG_W]),
    .rd_valid    (part_rd_valid[1]),
    .rd_addr     (part_rd_addr[7*1 +: 7]),
    .rd_half     (part_rd_half[1]),
    .rd_data     (part_rd_data[32*1 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[0]),
    .ring_out    (ring_chain[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel2 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[2]),
    .cmd_pass    (part_cmd_pass[2]),
    .cmd_flush   (part_cmd_flush[2]),
    .cmd_chirp   (part_cmd_chirp[7*2 +: 7]),
    .cmd_index   (part_cmd_index[7*2 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*2 +: COEF_W]),
    .smp_data    (part_smp_data[32*2 +: 32]),
    .mag_valid   (part_mag_valid[2]),
    .mag_value   (part_mag_value[MAG_W*2 +: MAG_W]),
    .rd_valid    (part_rd_valid[2]),
    .rd_addr     (part_rd_addr[7*2 +: 7]),
    .rd_half     (part_rd_half[2]),
    .rd_data     (part_rd_data[32*2 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[1]),
    .ring_out    (ring_chain[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel3 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[3]),
    .cmd_pass    (part_cmd_pass[3]),
    .cmd_flush   (part_cmd_flush[3]),
    .cmd_chirp   (part_cmd_chirp[7*3 +: 7]),
    .cmd_index   (part_cmd_index[7*3 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*3 +: COEF_W]),
    .smp_data    (part_smp_data[32*3 +: 32]),
    .mag_valid   (part_mag_valid[3]),
    .mag_value   (part_mag_value[MAG_W*3 +: MAG_W]),
    .rd_valid    (part_rd_valid[3]),
    .rd_addr     (part_rd_addr[7*3 +: 7]),
    .rd_half     (part_rd_half[3]),
    .rd_data     (part_rd_data[32*3 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[2]),
    .ring_out    (ring_chain[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel4 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[4]),
    .cmd_pass    (part_cmd_pass[4]),
    .cmd_flush   (part_cmd_flush[4]),
    .cmd_chirp   (part_cmd_chirp[7*4 +: 7]),
    .cmd_index   (part_cmd_index[7*4 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*4 +: COEF_W]),
    .smp_data    (part_smp_data[32*4 +: 32]),
    .mag_valid   (part_mag_valid[4]),
    .mag_value   (part_mag_value[MAG_W*4 +: MAG_W]),
    .rd_valid    (part_rd_valid[4]),
    .rd_addr     (part_rd_addr[7*4 +: 7]),
    .rd_half     (part_rd_half[4]),
    .rd_data     (part_rd_data[32*4 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[3]),
    .ring_out    (ring_chain[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel5 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[5]),
    .cmd_pass    (part_cmd_pass[5]),
    .cmd_flush   (part_cmd_flush[5]),
    .cmd_chirp   (part_cmd_chirp[7*5 +: 7]),
    .cmd_index   (part_cmd_index[7*5 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*5 +: COEF_W]),
    .smp_data    (part_smp_data[32*5 +: 32]),
    .mag_valid   (part_mag_valid[5]),
    .mag_value   (part_mag_value[MAG_W*5 +: MAG_W]),
    .rd_valid    (part_rd_valid[5]),
    .rd_addr     (part_rd_addr[7*5 +: 7]),
    .rd_half     (part_rd_half[5]),
    .rd_data     (part_rd_data[32*5 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[4]),
    .ring_out    (ring_chain[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel6 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[6]),
    .cmd_pass    (part_cmd_pass[6]),
    .cmd_flush   (part_cmd_flush[6]),
    .cmd_chirp   (part_cmd_chirp[7*6 +: 7]),
    .cmd_index   (part_cmd_index[7*6 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*6 +: COEF_W]),
    .smp_data    (part_smp_data[32*6 +: 32]),
    .mag_valid   (part_mag_valid[6]),
    .mag_value   (part_mag_value[MAG_W*6 +: MAG_W]),
    .rd_valid    (part_rd_valid[6]),
    .rd_addr     (part_rd_addr[7*6 +: 7]),
    .rd_half     (part_rd_half[6]),
    .rd_data     (part_rd_data[32*6 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[5]),
    .ring_out    (ring_chain[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rfe_channel u_channel7 (
    .clk         (clk),
    .rst         (rst_core),
    .ring_clk    (ring_clk),
    .ring_rst    (rst_ring),
    .cmd_valid   (part_cmd_valid[7]),
    .cmd_pass    (part_cmd_pass[7]),
    .cmd_flush   (part_cmd_flush[7]),
    .cmd_chirp   (part_cmd_chirp[7*7 +: 7]),
    .cmd_index   (part_cmd_index[7*7 +: 7]),
    .cmd_coef    (part_cmd_coef[COEF_W*7 +: COEF_W]),
    .smp_data    (part_smp_data[32*7 +: 32]),
    .mag_valid   (part_mag_valid[7]),
    .mag_value   (part_mag_value[MAG_W*7 +: MAG_W]),
    .rd_valid    (part_rd_valid[7]),
    .rd_addr     (part_rd_addr[7*7 +: 7]),
    .rd_half     (part_rd_half[7]),
    .rd_data     (part_rd_data[32*7 +: 32]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_chain[6]),
    .ring_out    (ring_chain[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // =========================================================================
  // Band decision
  // =========================================================================

  // The eight partitions run in lockstep, so channel 0's valid stands for
  // all of them.
  rfe_band_decision u_band_decision (
    .clk          (clk),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .cfg_empty    (cfg_empty),
    .mag_valid    (center_mag_valid[0]),
    .mag_value    (center_mag_value),
    .dec_valid    (dec_valid),
    .dec_rotation (dec_rotation)
  );

  // =========================================================================
  // Output FIFO and east port
  // =========================================================================

  logic                   head_valid;
  logic [17:0]            head_tag;
  logic [CHANNELS*32-1:0] head_data;
  logic                   fifo_pop;

  rfe_out_fifo #(
    .DEPTH        (OUT_FIFO_DEPTH),
    .RETURN_DELAY (RETURN_DELAY)
  ) u_out_fifo (
    .clk           (clk),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .tag_valid     (rd_valid),
    .tag           ({tag_range, tag_doppler, tag_tx, tag_last}),
    .data          (return_data),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_data     (head_data),
    .pop           (fifo_pop),
    .credit_return (credit_return)
  );

  rfe_east_port u_east_port (
    .clk         (clk),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_data   (head_data),
    .pop         (fifo_pop),
    .out_data    (out_data),
    .out_range   (out_range),
    .out_doppler (out_doppler),
    .out_tx      (out_tx),
    .out_last    (out_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .frame_done  (frame_done)
  );

endmodule
