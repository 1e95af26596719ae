// ---------------------------------------------------------------------------
// rfe_window_table.sv  Window coefficient table, 128 x 16
// ---------------------------------------------------------------------------

module rfe_window_table
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core,
  input  logic              scan_en,
  input  logic              wr_en,
  input  logic [6:0]        wr_addr,
  input  logic [COEF_W-1:0] wr_data,
  input  logic [6:0]        seq_addr,
  output logic [COEF_W-1:0] seq_coef,
  input  logic [6:0]        reg_addr,
  output logic [COEF_W-1:0] reg_data
);

  localparam int                ENTRIES    = 128;
  localparam logic [COEF_W-1:0] COEF_RESET = 16'h8000;

  // =========================================================================
  // Storage
  // =========================================================================

  // The reset value is put on the shared write bus and every gate is opened
  // during reset, so the entries need no reset term of their own.
  logic [COEF_W-1:0] load_data;
  logic [COEF_W-1:0] entry [ENTRIES];

  assign load_data = rst_core ? COEF_RESET : wr_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              load;
    logic              gated_clk;
    logic [COEF_W-1:0] coef_q;

    assign load = rst_core | (wr_en & (wr_addr == 7'(i)));

    rfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      coef_q <= load_data;
    end

    assign entry[i] = coef_q;
  end

  // =========================================================================
  // Read ports
  // =========================================================================

  // Each port is a one-hot AND-OR rather than a 128-way mux tree, which
  // takes about half the cells and fewer levels.
  logic [ENTRIES-1:0] seq_select;
  logic [ENTRIES-1:0] reg_select;
  logic [COEF_W-1:0]  seq_word;
  logic [COEF_W-1:0]  reg_word;

  always_comb begin
    seq_word = '0;
    reg_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      seq_select[i] = seq_addr == 7'(i);
      reg_select[i] = reg_addr == 7'(i);
      seq_word      = seq_word | (entry[i] & {COEF_W{seq_select[i]}});
      reg_word      = reg_word | (entry[i] & {COEF_W{reg_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    seq_coef <= seq_word;
  end

  always_ff @(posedge clk) begin
    reg_data <= reg_word;
  end

endmodule
