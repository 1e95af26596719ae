// ---------------------------------------------------------------------------
// rfe_channel_regs.sv  Partition configuration and status registers
// ---------------------------------------------------------------------------

module rfe_channel_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [21:0] reg_wdata,
  output logic [21:0] reg_rdata,

  input  logic        range_saturated,
  input  logic        doppler_saturated,
  output logic [3:0]  range_shift,
  output logic [3:0]  doppler_shift
);

  // Addresses
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_SHIFT   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h03;

  localparam logic [21:0] PARTITION_ID = 22'h2f0c1;

  logic write_shift;
  logic write_status;
  logic write_scratch;

  assign write_shift   = reg_valid & reg_write & (reg_addr == ADDR_SHIFT);
  assign write_status  = reg_valid & reg_write & (reg_addr == ADDR_STATUS);
  assign write_scratch = reg_valid & reg_write & (reg_addr == ADDR_SCRATCH);

  // SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      range_shift   <= 4'h7;
      doppler_shift <= 4'h1;
    end else if (write_shift) begin
      range_shift   <= reg_wdata[3:0];
      doppler_shift <= reg_wdata[7:4];
    end
  end

  // STATUS, a flag set in the cycle of its clearing write stays set
  logic range_flag_q;
  logic doppler_flag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_flag_q   <= 1'b0;
      doppler_flag_q <= 1'b0;
    end else begin
      range_flag_q   <= range_saturated | (range_flag_q & ~(write_status & reg_wdata[0]));
      doppler_flag_q <= doppler_saturated | (doppler_flag_q & ~(write_status & reg_wdata[1]));
    end
  end

  // SCRATCH
  logic [21:0] scratch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= '0;
    end else if (write_scratch) begin
      scratch_q <= reg_wdata;
    end
  end

  // Read-back
  always_comb begin
    case (reg_addr)
      ADDR_ID:      reg_rdata = PARTITION_ID;
      ADDR_SHIFT:   reg_rdata = {14'd0, doppler_shift, range_shift};
      ADDR_STATUS:  reg_rdata = {20'd0, doppler_flag_q, range_flag_q};
      ADDR_SCRATCH: reg_rdata = scratch_q;
      default:      reg_rdata = '0;
    endcase
  end

endmodule
