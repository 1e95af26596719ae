// ---------------------------------------------------------------------------
// xprop_top_tb.sv  Four-state reset simulation of rfe_top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_top_tb;

  import rfe_pkg::*;

  localparam real CORE_PULSE_NS = 40.0;
  localparam real LANE_PULSE_NS = 20.0;
  localparam real RING_PULSE_NS = 40.0;
  localparam int  RUN_CYCLES    = 400;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                      clk        = 1'b0;
  logic                      lane_a_clk = 1'b0;
  logic                      lane_b_clk = 1'b0;
  logic                      ring_clk   = 1'b0;
  logic                      rst_n;
  logic                      lane_a_rst_n;
  logic                      lane_b_rst_n;
  logic                      ring_rst_n;
  logic                      ring_out;
  logic [TOP_SCAN_PORTS-1:0] scan_out;
  logic [255:0]              out_data;
  logic [6:0]                out_range;
  logic [6:0]                out_doppler;
  logic [2:0]                out_tx;
  logic                      out_last;
  logic                      out_valid;

  rfe_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_in      (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_in      ({TOP_SCAN_PORTS{1'b0}}),
    .scan_out     (scan_out),
    .lane_a_clk   (lane_a_clk),
    .lane_a_rst_n (lane_a_rst_n),
    .lane_a_data  (128'd0),
    .lane_a_valid (4'd0),
    .lane_a_chirp (4'd0),
    .lane_a_frame (4'd0),
    .lane_b_clk   (lane_b_clk),
    .lane_b_rst_n (lane_b_rst_n),
    .lane_b_data  (128'd0),
    .lane_b_valid (4'd0),
    .lane_b_chirp (4'd0),
    .lane_b_frame (4'd0),
    .out_data     (out_data),
    .out_range    (out_range),
    .out_doppler  (out_doppler),
    .out_tx       (out_tx),
    .out_last     (out_last),
    .out_valid    (out_valid),
    .out_ready    (1'b1)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // The start offsets keep every clock edge off the reset edges at 0, 20 and
  // 40 ns, so the order of events at a release is never a simulator race
  initial begin
    #0.2;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 lane_a_clk = ~lane_a_clk;
  end

  initial begin
    #0.4;
    forever #2.5 lane_b_clk = ~lane_b_clk;
  end

  initial begin
    #2.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // All four resets fall together at 0 ns and each rises after its minimum
  // pulse. +no_reset=PORT holds that reset high throughout.
  string skipped;

  initial begin
    if (!$value$plusargs("no_reset=%s", skipped)) begin
      skipped = "";
    end
    rst_n        = skipped == "rst_n";
    lane_a_rst_n = skipped == "lane_a_rst_n";
    lane_b_rst_n = skipped == "lane_b_rst_n";
    ring_rst_n   = skipped == "ring_rst_n";
    fork
      #(CORE_PULSE_NS) rst_n        = 1'b1;
      #(LANE_PULSE_NS) lane_a_rst_n = 1'b1;
      #(LANE_PULSE_NS) lane_b_rst_n = 1'b1;
      #(RING_PULSE_NS) ring_rst_n   = 1'b1;
    join
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  localparam int CONTROLS = 3;

  logic [CONTROLS-1:0] unknown;

  assign unknown[0] = (^out_valid) === 1'bx;
  assign unknown[1] = (^out_last) === 1'bx;
  assign unknown[2] = (^ring_out) === 1'bx;

  function automatic string control_name(int index);
    case (index)
      0:       return "out_valid";
      1:       return "out_last";
      default: return "ring_out";
    endcase
  endfunction

  int  clk_edges = 0;
  int  samples   = 0;
  int  unknown_samples [CONTROLS];
  real first_unknown   [CONTROLS];
  int  valid_high      = 0;
  bit  released        = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
  end

  // Outputs are sampled mid-cycle. out_valid must be low from the third clk
  // edge after rst_n falls, since the inputs never offer a frame.
  always @(negedge clk) begin
    if (clk_edges >= 3 && out_valid !== 1'b0) begin
      valid_high++;
    end
    if (released) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end
    #(CORE_PULSE_NS);
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (samples == 0) begin
      $fatal(1, "XPROP FAIL: no cycle was sampled");
    end
    $display("rfe_top outputs sampled at %0d clk cycles after the resets rose:", samples);
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("  %s known", control_name(index));
      end else begin
        failures++;
        $display("  %s X or Z in %0d cycles, first at %0.1f ns", control_name(index),
                 unknown_samples[index], first_unknown[index]);
      end
    end
    if (valid_high == 0) begin
      $display("  out_valid low from the third clk edge after rst_n fell");
    end else begin
      failures++;
      $display("  out_valid not low in %0d cycles after the third clk edge", valid_high);
    end

    if (failures != 0) begin
      $fatal(1, "XPROP FAIL: rfe_top, %0d of %0d checks", failures, CONTROLS + 1);
    end
    $display("XPROP PASS: rfe_top");
    $finish;
  end

endmodule
