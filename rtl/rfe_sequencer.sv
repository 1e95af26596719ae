// ---------------------------------------------------------------------------
// rfe_sequencer.sv  Frame state machine and lockstep command stream
// ---------------------------------------------------------------------------

module rfe_sequencer
  import rfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core,
  input  logic                         cfg_enable,
  input  logic                         lane_a_in_reset,
  input  logic                         lane_b_in_reset,
  input  logic                         grp_valid,
  input  logic [CHANNELS*32-1:0]       grp_data,
  input  logic                         grp_first,
  input  logic                         grp_frame,
  input  logic                         stream_break,
  input  logic                         readout_bin_done,
  input  logic                         frame_done,
  output logic [6:0]                   win_addr,
  output logic                         cmd_valid,
  output logic                         cmd_pass,
  output logic                         cmd_flush,
  output logic [6:0]                   cmd_chirp,
  output logic [6:0]                   cmd_index,
  output logic [CHANNELS*32-1:0]       smp_data,
  output logic                         ev_frame_drop,
  output logic                         ev_capture_abort,
  output logic                         ev_marker_error
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    RANGE_FLUSH,
    DOPPLER,
    DOPPLER_FLUSH,
    DRAIN
  } state_t;

  localparam int         FLUSH_BLOCKS = FLUSH_ADVANCES / 128;
  localparam logic [7:0] LAST_CHIRP   = 8'(CHIRPS - 1);
  localparam logic [7:0] LAST_BIN     = 8'd127;

  state_t      state_q;
  logic [6:0]  position_q;
  logic [7:0]  block_q;
  logic [1:0]  flush_left_q;
  logic        aborted_q;
  logic [7:0]  bins_read_q;
  logic        readout_done_q;

  // =========================================================================
  // Group handling
  // =========================================================================

  // Groups are taken as soon as they are offered, so the stage ahead pops
  // them. A group that does not belong to a capture is discarded.
  logic frame_group;
  logic lane_reset;
  logic start;
  logic abort;
  logic drop;

  assign frame_group = grp_valid & grp_first & grp_frame;
  assign lane_reset  = lane_a_in_reset | lane_b_in_reset;
  assign start       = (state_q == IDLE) & frame_group & cfg_enable & ~stream_break;
  assign abort       = (state_q == CAPTURE) & (stream_break | lane_reset | frame_group);
  assign drop        = frame_group & cfg_enable & (state_q != IDLE) & (state_q != CAPTURE);

  // =========================================================================
  // Issue
  // =========================================================================

  // A command of range bin b is issued only after the last read-out request
  // of bin b - 3, because block b - 1 starts to leave the engine
  // ENGINE_LATENCY - 128 advances into block b and overwrites the reorder
  // half of bin b - 3.
  logic allowed;
  logic capture_issue;
  logic doppler_issue;
  logic flush_issue;
  logic issue;
  logic block_end;
  logic last_flush_block;

  assign allowed          = block_q <= bins_read_q + 8'd2;
  assign capture_issue    = start | ((state_q == CAPTURE) & grp_valid & ~abort);
  assign doppler_issue    = (state_q == DOPPLER) & allowed;
  assign flush_issue      = (state_q == RANGE_FLUSH) | ((state_q == DOPPLER_FLUSH) & allowed);
  assign issue            = capture_issue | doppler_issue | flush_issue;
  assign block_end        = issue & (position_q == 7'd127);
  assign last_flush_block = flush_left_q == 2'd1;

  // =========================================================================
  // Frame state
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state_q      <= IDLE;
      flush_left_q <= '0;
      aborted_q    <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (abort) begin
            state_q      <= RANGE_FLUSH;
            aborted_q    <= 1'b1;
            flush_left_q <= (position_q == 7'd0) ? 2'(FLUSH_BLOCKS) : 2'(FLUSH_BLOCKS + 1);
          end else if (block_end & (block_q == LAST_CHIRP)) begin
            state_q      <= RANGE_FLUSH;
            aborted_q    <= 1'b0;
            flush_left_q <= 2'(FLUSH_BLOCKS);
          end
        end
        RANGE_FLUSH: begin
          if (block_end) begin
            flush_left_q <= flush_left_q - 2'd1;
            if (last_flush_block & aborted_q) begin
              state_q <= IDLE;
            end else if (last_flush_block) begin
              state_q <= DOPPLER;
            end
          end
        end
        DOPPLER: begin
          if (block_end & (block_q == LAST_BIN)) begin
            state_q      <= DOPPLER_FLUSH;
            flush_left_q <= 2'(FLUSH_BLOCKS);
          end
        end
        DOPPLER_FLUSH: begin
          if (block_end) begin
            flush_left_q <= flush_left_q - 2'd1;
            if (last_flush_block) begin
              state_q <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (readout_done_q) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // Position and block counters
  // =========================================================================

  // The block counts chirps in the range pass and range bins in the Doppler
  // pass, and is cleared when a flush ends so that both passes start at 0.
  logic flush_state;

  assign flush_state = (state_q == RANGE_FLUSH) | (state_q == DOPPLER_FLUSH);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      position_q <= '0;
      block_q    <= '0;
    end else if (issue) begin
      position_q <= position_q + 7'd1;
      if (block_end) begin
        if (flush_state & last_flush_block) begin
          block_q <= '0;
        end else begin
          block_q <= block_q + 8'd1;
        end
      end
    end
  end

  // =========================================================================
  // Read-out progress
  // =========================================================================

  logic doppler_start;

  assign doppler_start = (state_q == RANGE_FLUSH) & block_end & last_flush_block & ~aborted_q;

  always_ff @(posedge clk) begin
    if (rst_core | doppler_start) begin
      bins_read_q <= '0;
    end else if (readout_bin_done) begin
      bins_read_q <= bins_read_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core | doppler_start) begin
      readout_done_q <= 1'b0;
    end else if (frame_done) begin
      readout_done_q <= 1'b1;
    end
  end

  // =========================================================================
  // Command register
  // =========================================================================

  logic doppler_pass;

  assign doppler_pass = (state_q == DOPPLER) | (state_q == DOPPLER_FLUSH);
  assign win_addr     = position_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pass  <= doppler_pass;
    cmd_flush <= flush_state;
    cmd_chirp <= doppler_pass ? position_q : block_q[6:0];
    cmd_index <= doppler_pass ? block_q[6:0] : position_q;
    smp_data  <= grp_data;
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ev_frame_drop    <= 1'b0;
      ev_capture_abort <= 1'b0;
      ev_marker_error  <= 1'b0;
    end else begin
      ev_frame_drop    <= drop;
      ev_capture_abort <= abort;
      ev_marker_error  <= (state_q == CAPTURE) & frame_group;
    end
  end

endmodule
