// ---------------------------------------------------------------------------
// rfe_readout.sv  Read-out request generator with output credits
// ---------------------------------------------------------------------------

module rfe_readout
  import rfe_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_core,
  input  logic [17:0] cfg_code,
  input  logic        dec_valid,
  input  logic [2:0]  dec_rotation,
  input  logic        credit_return,
  output logic        rd_valid,
  output logic [6:0]  rd_addr,
  output logic        rd_half,
  output logic [6:0]  tag_range,
  output logic [6:0]  tag_doppler,
  output logic [2:0]  tag_tx,
  output logic        tag_last,
  output logic        bin_done
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // =========================================================================
  // Decision queue
  // =========================================================================

  // While the sequencer holds the Doppler pass at bin b + 2, at most the 16
  // decisions of bin b and the 16 of bin b + 1 can be waiting, for any
  // engine latency of 128 advances or more.
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);

  logic [2:0]       rotation_q [QUEUE_DEPTH];
  logic [QUEUE_W:0] write_ptr_q;
  logic [QUEUE_W:0] read_ptr_q;
  logic             queue_valid;
  logic [2:0]       rotation;
  logic             queue_pop;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      rotation_q[write_ptr_q[QUEUE_W-1:0]] <= dec_rotation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_ptr_q <= '0;
    end else if (dec_valid) begin
      write_ptr_q <= write_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_ptr_q <= '0;
    end else if (queue_pop) begin
      read_ptr_q <= read_ptr_q + 1'b1;
    end
  end

  assign queue_valid = write_ptr_q != read_ptr_q;
  assign rotation    = rotation_q[read_ptr_q[QUEUE_W-1:0]];

  // =========================================================================
  // Request order
  // =========================================================================

  logic [CREDIT_W-1:0] credit_q;
  logic [2:0]          tx_q;
  logic [3:0]          position_q;
  logic [6:0]          bin_q;
  logic                issue;
  logic                last_tx;
  logic                last_position;

  assign issue         = queue_valid & (credit_q != '0);
  assign last_tx       = tx_q == 3'(TRANSMITTERS - 1);
  assign last_position = position_q == 4'd15;
  assign queue_pop     = issue & last_tx;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      tx_q       <= '0;
      position_q <= '0;
      bin_q      <= '0;
    end else if (issue) begin
      if (last_tx) begin
        tx_q       <= '0;
        position_q <= position_q + 4'd1;
        if (last_position) begin
          bin_q <= bin_q + 7'd1;
        end
      end else begin
        tx_q <= tx_q + 3'd1;
      end
    end
  end

  // =========================================================================
  // Output credits
  // =========================================================================

  // The credit comes from the output FIFO at the east end of the spine and
  // is registered here before it counts, so the crossing is a plain wire.
  logic credit_return_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_q <= CREDIT_W'(FIFO_DEPTH);
    end else if (issue & ~credit_return_q) begin
      credit_q <= credit_q - 1'b1;
    end else if (~issue & credit_return_q) begin
      credit_q <= credit_q + 1'b1;
    end
  end

  // =========================================================================
  // Request register
  // =========================================================================

  logic [3:0] bin_position;
  logic [2:0] tx_band;
  logic [2:0] read_band;

  assign bin_position = {position_q[0], position_q[1], position_q[2], position_q[3]};

  always_comb begin
    case (tx_q)
      3'd0:    tx_band = cfg_code[2:0];
      3'd1:    tx_band = cfg_code[5:3];
      3'd2:    tx_band = cfg_code[8:6];
      3'd3:    tx_band = cfg_code[11:9];
      3'd4:    tx_band = cfg_code[14:12];
      default: tx_band = cfg_code[17:15];
    endcase
  end

  assign read_band = tx_band + rotation;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      rd_valid <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      rd_valid <= issue;
      bin_done <= queue_pop & last_position;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr     <= {read_band, bin_position};
    rd_half     <= bin_q[0];
    tag_range   <= bin_q;
    tag_doppler <= {rotation, bin_position};
    tag_tx      <= tx_q;
    tag_last    <= (bin_q == 7'd127) & last_position & last_tx;
  end

endmodule
