// ---------------------------------------------------------------------------
// rfe_spine_cmd.sv  Command and request stage for one channel
// ---------------------------------------------------------------------------

module rfe_spine_cmd
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              cmd_valid,
  input  logic              cmd_pass,
  input  logic              cmd_flush,
  input  logic [6:0]        cmd_chirp,
  input  logic [6:0]        cmd_index,
  input  logic [COEF_W-1:0] cmd_coef,
  input  logic [31:0]       smp_data,
  input  logic              rd_valid,
  input  logic [6:0]        rd_addr,
  input  logic              rd_half,
  output logic              cmd_valid_q,
  output logic              cmd_pass_q,
  output logic              cmd_flush_q,
  output logic [6:0]        cmd_chirp_q,
  output logic [6:0]        cmd_index_q,
  output logic [COEF_W-1:0] cmd_coef_q,
  output logic [31:0]       smp_data_q,
  output logic              rd_valid_q,
  output logic [6:0]        rd_addr_q,
  output logic              rd_half_q
);

  // The stage has no reset, because a core reset lasts many cycles and the
  // partition clears its own pin registers.
  always_ff @(posedge clk) begin
    cmd_valid_q <= cmd_valid;
    cmd_pass_q  <= cmd_pass;
    cmd_flush_q <= cmd_flush;
    cmd_chirp_q <= cmd_chirp;
    cmd_index_q <= cmd_index;
    cmd_coef_q  <= cmd_coef;
    smp_data_q  <= smp_data;
    rd_valid_q  <= rd_valid;
    rd_addr_q   <= rd_addr;
    rd_half_q   <= rd_half;
  end

endmodule
