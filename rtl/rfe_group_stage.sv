// ---------------------------------------------------------------------------
// rfe_group_stage.sv  Register stage between deskew and sequencer
// ---------------------------------------------------------------------------

module rfe_group_stage
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   grp_valid,
  input  logic [CHANNELS*32-1:0] grp_data,
  input  logic                   grp_first,
  input  logic                   grp_frame,
  input  logic                   stream_break,
  input  logic                   lane_a_in_reset,
  input  logic                   lane_b_in_reset,
  output logic                   grp_pop,
  output logic                   stage_valid,
  output logic [CHANNELS*32-1:0] stage_data,
  output logic                   stage_first,
  output logic                   stage_frame,
  output logic                   stage_break,
  output logic                   stage_lane_a_reset,
  output logic                   stage_lane_b_reset
);

  // The deskew sits at the west end of the spine and the sequencer at its
  // center, so a group crosses in a cycle of its own. The sequencer takes
  // every group in the cycle it is offered, so the group is popped at once.
  // The break and the lane resets go with the groups to keep their order.
  assign grp_pop = grp_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stage_valid        <= 1'b0;
      stage_break        <= 1'b0;
      stage_lane_a_reset <= 1'b0;
      stage_lane_b_reset <= 1'b0;
    end else begin
      stage_valid        <= grp_valid;
      stage_break        <= stream_break;
      stage_lane_a_reset <= lane_a_in_reset;
      stage_lane_b_reset <= lane_b_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    stage_data  <= grp_data;
    stage_first <= grp_first;
    stage_frame <= grp_frame;
  end

endmodule
