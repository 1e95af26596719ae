// ---------------------------------------------------------------------------
// rfe_spine_mag.sv  Magnitude and read data return for one channel
// ---------------------------------------------------------------------------

module rfe_spine_mag
  import rfe_pkg::*;
(
  input  logic             clk,
  input  logic             mag_valid,
  input  logic [MAG_W-1:0] mag_value,
  input  logic [31:0]      rd_data,
  output logic             mag_valid_q,
  output logic [MAG_W-1:0] mag_value_q,
  output logic [31:0]      rd_data_q
);

  // =========================================================================
  // Under the partition
  // =========================================================================

  logic             near_valid_q;
  logic [MAG_W-1:0] near_value_q;
  logic [31:0]      near_data_q;

  always_ff @(posedge clk) begin
    near_valid_q <= mag_valid;
    near_value_q <= mag_value;
    near_data_q  <= rd_data;
  end

  // =========================================================================
  // Toward the center and the east end
  // =========================================================================

  always_ff @(posedge clk) begin
    mag_valid_q <= near_valid_q;
    mag_value_q <= near_value_q;
    rd_data_q   <= near_data_q;
  end

endmodule
