// ---------------------------------------------------------------------------
// xprop_channel_tb.sv  Four-state reset simulation of rfe_channel
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_channel_tb;

  import rfe_pkg::*;

  // The top holds rst for at least the 40 ns core pulse and ring_rst for
  // four ring_clk periods, and the partition gets no more here
  localparam int RESET_CYCLES      = 40;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES        = 400;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                        clk      = 1'b0;
  logic                        ring_clk = 1'b0;
  logic                        rst;
  logic                        ring_rst;
  logic                        mag_valid;
  logic [MAG_W-1:0]            mag_value;
  logic [31:0]                 rd_data;
  logic                        ring_out;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  rfe_channel dut (
    .clk         (clk),
    .rst         (rst),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .cmd_valid   (1'b0),
    .cmd_pass    (1'b0),
    .cmd_flush   (1'b0),
    .cmd_chirp   (7'd0),
    .cmd_index   (7'd0),
    .cmd_coef    ({COEF_W{1'b0}}),
    .smp_data    (32'd0),
    .mag_valid   (mag_valid),
    .mag_value   (mag_value),
    .rd_valid    (1'b0),
    .rd_addr     (7'd0),
    .rd_half     (1'b0),
    .rd_data     (rd_data),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_in     (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_in     ({PART_SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  initial begin
    #0.2;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #2.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Both resets are high from 0 ns and fall just after an edge of their own
  // clock. +no_reset=PORT holds that reset low throughout.
  string skipped;
  bit    rst_done      = 1'b0;
  bit    ring_rst_done = 1'b0;

  initial begin
    if (!$value$plusargs("no_reset=%s", skipped)) begin
      skipped = "";
    end
    rst      = skipped != "rst";
    ring_rst = skipped != "ring_rst";
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst      = 1'b0;
        rst_done = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.1;
        ring_rst      = 1'b0;
        ring_rst_done = 1'b1;
      end
    join
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // mag_value and rd_data are data, but both are defined as 0 after rst, so
  // they are held to the same rule
  localparam int CONTROLS = 4;

  logic [CONTROLS-1:0] unknown;

  assign unknown[0] = (^mag_valid) === 1'bx;
  assign unknown[1] = (^ring_out) === 1'bx;
  assign unknown[2] = (^mag_value) === 1'bx;
  assign unknown[3] = (^rd_data) === 1'bx;

  function automatic string control_name(int index);
    case (index)
      0:       return "mag_valid";
      1:       return "ring_out";
      2:       return "mag_value[31:0]";
      default: return "rd_data[31:0]";
    endcase
  endfunction

  int  samples = 0;
  int  unknown_samples [CONTROLS];
  real first_unknown   [CONTROLS];

  always @(negedge clk) begin
    if (rst_done && ring_rst_done) begin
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
    wait (rst_done && ring_rst_done);
    repeat (RUN_CYCLES) @(posedge clk);

    if (samples == 0) begin
      $fatal(1, "XPROP FAIL: no cycle was sampled");
    end
    $display("rfe_channel outputs sampled at %0d clk cycles after the resets fell:", samples);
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

    if (failures != 0) begin
      $fatal(1, "XPROP FAIL: rfe_channel, %0d of %0d outputs", failures, CONTROLS);
    end
    $display("XPROP PASS: rfe_channel");
    $finish;
  end

endmodule
