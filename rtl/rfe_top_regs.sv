// ---------------------------------------------------------------------------
// rfe_top_regs.sv  Top configuration and status registers
// ---------------------------------------------------------------------------

module rfe_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        clk,
  input  logic        clk_rst,
  input  logic        rst_core,
  output logic        cfg_enable,
  output logic [17:0] cfg_code,
  output logic [5:0]  cfg_empty,
  output logic        win_wr_en,
  output logic [6:0]  win_wr_addr,
  output logic [15:0] win_wr_data,
  output logic [6:0]  win_rd_addr,
  input  logic [15:0] win_rd_data,
  input  logic        ev_frame_drop,
  input  logic        ev_marker_timeout,
  input  logic        ev_marker_error,
  input  logic        ev_lane_a_overflow,
  input  logic        ev_lane_b_overflow,
  input  logic        ev_capture_abort,
  input  logic        ev_frame_done
);

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_CODE    = 8'h02;
  localparam logic [7:0]  ADDR_EMPTY   = 8'h03;
  localparam logic [7:0]  ADDR_STATUS  = 8'h04;
  localparam logic [7:0]  ADDR_FRAMES  = 8'h05;

  localparam logic [21:0] BLOCK_ID      = 22'h2f0e1;
  localparam logic        CONTROL_RESET = 1'b1;
  localparam logic [17:0] CODE_RESET    = 18'h2c688;
  localparam logic [5:0]  EMPTY_RESET   = 6'h3e;

  // =========================================================================
  // Ring node
  // =========================================================================

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [21:0] reg_wdata;
  logic [21:0] reg_rdata;

  rfe_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .clk         (clk),
    .clk_rst     (clk_rst),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  logic write_control;
  logic write_code;
  logic write_empty;
  logic write_status;

  assign write_control = reg_valid & reg_write & (reg_addr == ADDR_CONTROL);
  assign write_code    = reg_valid & reg_write & (reg_addr == ADDR_CODE);
  assign write_empty   = reg_valid & reg_write & (reg_addr == ADDR_EMPTY);
  assign write_status  = reg_valid & reg_write & (reg_addr == ADDR_STATUS);

  // =========================================================================
  // Configuration
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cfg_enable <= CONTROL_RESET;
    end else if (write_control) begin
      cfg_enable <= reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cfg_code <= CODE_RESET;
    end else if (write_code) begin
      cfg_code <= reg_wdata[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cfg_empty <= EMPTY_RESET;
    end else if (write_empty) begin
      cfg_empty <= reg_wdata[5:0];
    end
  end

  // =========================================================================
  // Status and frame count
  // =========================================================================

  logic [5:0]  status_q;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic        code_ambiguous;
  logic [15:0] frames_q;

  assign status_set = {ev_capture_abort,
                       ev_lane_b_overflow,
                       ev_lane_a_overflow,
                       ev_marker_error,
                       ev_marker_timeout,
                       ev_frame_drop};

  assign status_clear = write_status ? reg_wdata[5:0] : 6'b0;

  // A flag raised in the same cycle as its write of 1 stays set
  always_ff @(posedge clk) begin
    if (rst_core) begin
      status_q <= '0;
    end else begin
      status_q <= status_set | (status_q & ~status_clear);
    end
  end

  // e1 and e2 four bands apart
  assign code_ambiguous = (cfg_empty[2:0] ^ cfg_empty[5:3]) == 3'b100;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      frames_q <= '0;
    end else if (ev_frame_done) begin
      frames_q <= frames_q + 16'd1;
    end
  end

  // =========================================================================
  // Window table access
  // =========================================================================

  assign win_wr_en   = reg_valid & reg_write & reg_addr[7];
  assign win_wr_addr = reg_addr[6:0];
  assign win_wr_data = reg_wdata[15:0];
  assign win_rd_addr = reg_addr[6:0];

  // =========================================================================
  // Read-back
  // =========================================================================

  // The table read in the capture cycle still returns the old coefficient
  // after a write, so a write returns its own data instead.
  always_comb begin
    reg_rdata = '0;
    if (reg_addr[7]) begin
      reg_rdata[15:0] = reg_write ? reg_wdata[15:0] : win_rd_data;
    end else begin
      case (reg_addr)
        ADDR_ID:      reg_rdata = BLOCK_ID;
        ADDR_CONTROL: reg_rdata[0] = cfg_enable;
        ADDR_CODE:    reg_rdata[17:0] = cfg_code;
        ADDR_EMPTY:   reg_rdata[5:0] = cfg_empty;
        ADDR_STATUS:  reg_rdata[6:0] = {code_ambiguous, status_q};
        ADDR_FRAMES:  reg_rdata[15:0] = frames_q;
        default:      reg_rdata = '0;
      endcase
    end
  end

endmodule
