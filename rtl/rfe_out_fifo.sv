// ---------------------------------------------------------------------------
// rfe_out_fifo.sv  Output word FIFO, tags written at request
// ---------------------------------------------------------------------------

module rfe_out_fifo
  import rfe_pkg::*;
#(
  parameter int DEPTH        = 10,
  parameter int RETURN_DELAY = 6
) (
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   scan_en,
  input  logic                   tag_valid,
  input  logic [17:0]            tag,
  input  logic [CHANNELS*32-1:0] data,
  output logic                   head_valid,
  output logic [17:0]            head_tag,
  output logic [CHANNELS*32-1:0] head_data,
  input  logic                   pop,
  output logic                   credit_return
);

  localparam logic [DEPTH-1:0] FIRST_SLOT = DEPTH'(1);

  // =========================================================================
  // Pointers
  // =========================================================================

  // The tag of a word is written when its request leaves, and its data when
  // the channels return it RETURN_DELAY cycles later. The read-out credits
  // keep both pointers within DEPTH of the read pointer. All three pointers
  // are one-hot.
  logic [RETURN_DELAY-1:0] return_q;
  logic                    data_valid;
  logic [DEPTH-1:0]        tag_slot_q;
  logic [DEPTH-1:0]        data_slot_q;
  logic [DEPTH-1:0]        read_slot_q;

  assign data_valid = return_q[RETURN_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      return_q <= '0;
    end else begin
      return_q <= {return_q[RETURN_DELAY-2:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      tag_slot_q <= FIRST_SLOT;
    end else if (tag_valid) begin
      tag_slot_q <= {tag_slot_q[DEPTH-2:0], tag_slot_q[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      data_slot_q <= FIRST_SLOT;
    end else if (data_valid) begin
      data_slot_q <= {data_slot_q[DEPTH-2:0], data_slot_q[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_slot_q <= FIRST_SLOT;
    end else if (pop) begin
      read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // =========================================================================
  // Storage
  // =========================================================================

  logic [DEPTH-1:0]       full_q;
  logic [17:0]            tag_slot  [DEPTH];
  logic [CHANNELS*32-1:0] data_slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                   tag_load;
    logic                   data_load;
    logic                   tag_clk;
    logic                   data_clk;
    logic [17:0]            tag_q;
    logic [CHANNELS*32-1:0] data_q;

    assign tag_load  = tag_valid & tag_slot_q[i];
    assign data_load = data_valid & data_slot_q[i];

    rfe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    rfe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= tag;
    end

    always_ff @(posedge data_clk) begin
      data_q <= data;
    end

    assign tag_slot[i]  = tag_q;
    assign data_slot[i] = data_q;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        full_q[i] <= 1'b0;
      end else if (data_load) begin
        full_q[i] <= 1'b1;
      end else if (pop & read_slot_q[i]) begin
        full_q[i] <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Head
  // =========================================================================

  always_comb begin
    head_tag  = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag  = head_tag | (tag_slot[i] & {18{read_slot_q[i]}});
      head_data = head_data | (data_slot[i] & {(CHANNELS*32){read_slot_q[i]}});
    end
  end

  assign head_valid = |(full_q & read_slot_q);

endmodule
