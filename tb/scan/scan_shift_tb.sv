// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shift through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS  = 1;
  parameter int LONGEST = 400;

  localparam int  CYCLES    = 2 * LONGEST + 32;
  localparam real PERIOD_NS = 10.0;

  // ===========================================================================
  // Netlist under test
  // ===========================================================================

  logic              clock   = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Alternating bits for the first LONGEST shifts, then a walking one whose
  // gaps grow by one each time, so that no two shift counts give the same
  // output sequence
  function automatic logic pattern_bit(int cycle);
    int offset;
    if (cycle < LONGEST) begin
      return ~cycle[0];
    end
    offset = cycle - LONGEST;
    for (int step = 1; offset > 0; step++) begin
      offset -= step;
    end
    return offset == 0;
  endfunction

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // Table entry per chain: [20] traced from scan_in to its scan_out, [16]
  // inverted, [15:0] length in shifts
  logic [23:0]       chain_table [CHAINS];
  logic [CHAINS-1:0] seen        [CYCLES];

  function automatic logic shows_pattern(int chain, int shifts, logic inverted);
    for (int cycle = shifts; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (pattern_bit(cycle - shifts) ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  string       table_path;
  int          failures;
  int          length;
  logic        inverted;
  int          seen_shifts;
  logic        seen_inverted;
  string       polarity;
  string       seen_polarity;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    $readmemh(table_path, chain_table);

    // Sample a quarter period after the rising edge, then drive the next
    // bit, so that the falling-edge chains take it half a period later and
    // the rising-edge chains at the next edge. Both then show bit n at
    // scan_out in sample n + length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(PERIOD_NS / 4);
      seen[cycle] = scan_out;
      scan_in     = {CHAINS{pattern_bit(cycle)}};
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length   = chain_table[chain][15:0];
      inverted = chain_table[chain][16];
      polarity = inverted ? "inverted" : "direct";
      if (chain_table[chain][20] && shows_pattern(chain, length, inverted)) begin
        $display("chain %0d length %0d %s pass", chain, length, polarity);
      end else begin
        // Shift count and polarity that the chain shows instead
        failures++;
        seen_shifts = 0;
        for (int shifts = 1; shifts <= LONGEST + 16 && seen_shifts == 0; shifts++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (seen_shifts == 0 && shows_pattern(chain, shifts, flip[0])) begin
              seen_shifts   = shifts;
              seen_inverted = flip[0];
            end
          end
        end
        if (seen_shifts == 0) begin
          $display("chain %0d length %0d %s fail, matches no shift count", chain, length, polarity);
        end else begin
          seen_polarity = seen_inverted ? "inverted" : "direct";
          $display("chain %0d length %0d %s fail, matches %0d shifts %s", chain, length, polarity,
                   seen_shifts, seen_polarity);
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
