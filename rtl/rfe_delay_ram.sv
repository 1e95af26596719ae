// ---------------------------------------------------------------------------
// rfe_delay_ram.sv  64x64 delay-line RAM with falling-edge inputs
// ---------------------------------------------------------------------------

module rfe_delay_ram (
  input  logic        clk,
  input  logic [5:0]  read_address,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [5:0]  read_address_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;

  // Macro pin registers
  always_ff @(negedge clk) begin
    read_address_q  <= read_address;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // A delay line reads and writes on every edge, so the enables are tied
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (1'b1),
    .wen_in    (1'b1),
    .raddr_in  (read_address_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
