// ---------------------------------------------------------------------------
// rfe_range_pack.sv  Packs four range outputs per corner-turn word
// ---------------------------------------------------------------------------

module rfe_range_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         output_valid,
  input  logic [6:0]   output_position,
  input  logic [6:0]   output_chirp,
  input  logic [31:0]  output_sample,

  output logic         write_valid,
  output logic [15:0]  write_banks,
  output logic [7:0]   write_address,
  output logic [127:0] write_word
);

  logic [31:0] lane_q [4];

  // Lanes by position
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (output_valid & (output_position[1:0] == 2'(lane))) begin
        lane_q[lane] <= output_sample;
      end
    end
  end

  // Write request, registered with lane 3. Lane 0 is overwritten at the
  // earliest one rising edge later, after the banks have taken the word on
  // the falling edge. The range bin of lane 0 is bitrev5 of position[6:2].
  logic last_lane;

  assign last_lane = output_valid & (output_position[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_banks <= '0;
    end else begin
      write_valid <= last_lane;
      write_banks <= {15'd0, last_lane} << output_chirp[6:3];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {output_chirp[2:0], output_position[2], output_position[3], output_position[4], output_position[5], output_position[6]};
  end

  assign write_word = {lane_q[3], lane_q[2], lane_q[1], lane_q[0]};

endmodule
