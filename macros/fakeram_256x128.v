// ---------------------------------------------------------------------------
// fakeram_256x128.v  Behavioural model of the 256x128 SRAM
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  input  wire [7:0]   addr_in,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // A write replaces the word and leaves rd_out unchanged
  always @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
