// ---------------------------------------------------------------------------
// rfe_fft_engine_tb.sv  Unit testbench of the FFT engine
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module rfe_fft_engine_tb;

  import rfe_pkg::*;

  localparam int VECTOR_BLOCKS = 20;
  localparam int DRIVES        = 24;
  localparam int CYCLE_LIMIT   = 200000;

  // =========================================================================
  // Clock, reset and the engine
  // =========================================================================

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic [6:0] in_position = '0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic [8:0] in_tag = '0;
  logic out_valid;
  logic [6:0] out_position;
  logic signed [23:0] out_re;
  logic signed [23:0] out_im;
  logic [8:0] out_tag;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  rfe_fft_engine dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_position  (in_position),
    .in_re        (in_re),
    .in_im        (in_im),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_tag      (out_tag)
  );

  // =========================================================================
  // Vectors and bookkeeping
  // =========================================================================

  logic [31:0] input_words [VECTOR_BLOCKS * 128];
  logic [47:0] expected_words [VECTOR_BLOCKS * 128];

  int  drive_start [DRIVES];
  int  drive_outputs [DRIVES];
  bit  drive_real [DRIVES];
  bit  drive_pass [DRIVES];
  bit  drive_started [DRIVES];
  bit  drive_cut [DRIVES];
  bit  drive_complete [DRIVES];
  int  advances = 0;
  int  cycles = 0;
  int  errors = 0;
  int  checked = 0;
  bit  moved = 1'b0;
  bit  released = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  // =========================================================================
  // Advance count and output checks
  // =========================================================================

  always @(posedge clk) begin
    cycles++;
    moved <= advance && !rst;
    if (advance && !rst) begin
      advances++;
    end
    if (cycles > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycles);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (out_valid && !rst) begin
      check_output();
    end
  end

  task automatic check_output();
    int drive;
    int vector;
    logic [47:0] expected;
    drive = int'(out_tag[6:0]);
    if (!moved) begin
      fail("out_valid without an advance in the cycle before");
    end
    if (drive >= DRIVES || !drive_real[drive] || drive_cut[drive]) begin
      fail($sformatf("valid output of block %0d, which is not expected", drive));
      return;
    end
    if (out_tag[7] != drive_pass[drive]) begin
      fail($sformatf("block %0d tag pass bit %0b", drive, out_tag[7]));
    end
    if (int'(out_position) != drive_outputs[drive]) begin
      fail($sformatf("block %0d position %0d, expected %0d", drive, out_position, drive_outputs[drive]));
    end
    if (out_position == 7'd0 && advances - 1 - drive_start[drive] != ENGINE_LATENCY) begin
      fail($sformatf("block %0d latency %0d advances", drive, advances - 1 - drive_start[drive]));
    end
    vector = drive % VECTOR_BLOCKS;
    expected = expected_words[vector * 128 + int'(out_position)];
    if (out_re != expected[23:0] || out_im != expected[47:24]) begin
      fail($sformatf("block %0d position %0d: %0d %0d, expected %0d %0d", drive, out_position,
                     out_re, out_im, $signed(expected[23:0]), $signed(expected[47:24])));
    end
    checked++;
    drive_outputs[drive]++;
    if (drive_outputs[drive] == 128) begin
      drive_complete[drive] = 1'b1;
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      advance     = 1'b0;
      in_position = 7'(next_random());
      in_re       = 16'(next_random());
      in_im       = 16'(next_random());
      in_tag      = 9'(next_random());
    end
  endtask

  task automatic apply_reset(int count);
    @(negedge clk);
    rst = 1'b1;
    repeat (count) begin
      advance     = 1'(next_random());
      in_position = 7'(next_random());
      in_re       = 16'(next_random());
      in_tag      = 9'(next_random());
      @(negedge clk);
    end
    rst = 1'b0;
    advance = 1'b0;
    released = 1'b1;
    for (int drive = 0; drive < DRIVES; drive++) begin
      if (drive_started[drive] && !drive_complete[drive]) begin
        drive_cut[drive] = 1'b1;
      end
    end
  endtask

  // Gap modes: 0 back to back, 1 short random gaps, 2 short and long gaps.
  // A reset position of 0 to 127 aborts the block there.
  task automatic drive_block(int drive, bit real_block, bit flush, int gap_mode, int reset_position);
    int vector;
    vector = drive % VECTOR_BLOCKS;
    drive_started[drive] = 1'b1;
    drive_real[drive] = real_block;
    drive_pass[drive] = 1'(next_random());
    for (int position = 0; position < 128; position++) begin
      if (position == reset_position) begin
        apply_reset(pick(2, 6));
        return;
      end
      // The first advance after a reset comes in the first cycle after it
      if (released) begin
        released = 1'b0;
      end else begin
        if (gap_mode >= 1 && pick(0, 99) < 30) begin
          idle(pick(1, 5));
        end
        if (gap_mode == 2 && pick(0, 199) == 0) begin
          idle(pick(50, 200));
        end
        @(negedge clk);
      end
      advance     = 1'b1;
      in_position = 7'(position);
      in_re       = flush ? 16'sd0 : input_words[vector * 128 + position][15:0];
      in_im       = flush ? 16'sd0 : input_words[vector * 128 + position][31:16];
      in_tag      = {real_block, drive_pass[drive], 7'(drive)};
      if (position == 0) begin
        drive_start[drive] = advances;
      end
    end
  endtask

  initial begin
    int seed;
    int reset_drive;
    int drive;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = unsigned'(seed) * 32'h9e37_79b9 + 32'h1;
    end
    $readmemh("tests/cases/fft/fft_input.hex", input_words);
    $readmemh("tests/cases/fft/fft_expected.hex", expected_words);
    for (int index = 0; index < DRIVES; index++) begin
      drive_outputs[index] = 0;
      drive_started[index] = 1'b0;
      drive_cut[index] = 1'b0;
      drive_complete[index] = 1'b0;
      drive_real[index] = 1'b0;
    end

    // Reset, then back-to-back blocks with one block that is not real
    apply_reset(8);
    drive = 0;
    while (drive < 8) begin
      drive_block(drive, drive != 3, 1'b0, 0, -1);
      drive++;
    end

    // Gaps, with a reset in the middle of one block
    reset_drive = pick(10, 12);
    while (drive < 14) begin
      drive_block(drive, 1'b1, 1'b0, 2, drive == reset_drive ? pick(1, 126) : -1);
      drive++;
    end

    // Short gaps, then back to back again
    while (drive < 18) begin
      drive_block(drive, drive != 15, 1'b0, 1, -1);
      drive++;
    end
    while (drive < DRIVES - 2) begin
      drive_block(drive, 1'b1, 1'b0, 0, -1);
      drive++;
    end

    // Flush blocks to bring out the last real block
    while (drive < DRIVES) begin
      drive_block(drive, 1'b0, 1'b1, drive % 2, -1);
      drive++;
    end
    idle(20);

    for (int index = 0; index < DRIVES; index++) begin
      if (drive_real[index] && !drive_cut[index] && drive_outputs[index] != 128) begin
        fail($sformatf("block %0d gave %0d outputs", index, drive_outputs[index]));
      end
    end
    if (checked < 128 * 12) begin
      fail($sformatf("only %0d outputs checked", checked));
    end
    $display("FIGURE cycles %0d", cycles);
    $display("checked %0d outputs, %0d errors, engine latency %0d", checked, errors, ENGINE_LATENCY);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
