// ---------------------------------------------------------------------------
// rfe_ct_buffer.sv  Corner-turn buffer of sixteen SRAM banks
// ---------------------------------------------------------------------------

module rfe_ct_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [15:0]  write_banks,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_word,

  input  logic         read_valid,
  input  logic [3:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic [1:0]   read_lane,
  output logic [31:0]  read_word
);

  // =========================================================================
  // Bank groups
  // =========================================================================

  // Group g holds banks 4g to 4g+3 (chirp[6:5] = g) and sits in one channel
  // between two facing bank columns, with its own select registers.
  logic [31:0] group_word [4];

  for (genvar group = 0; group < 4; group++) begin : g_group

    logic [3:0]   read_hit;
    logic [3:0]   bank_select_q;
    logic [3:0]   lane_select_q;
    logic [127:0] bank_word [4];
    logic [127:0] selected_bank;
    logic [3:0]   write_banks_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_word_q;
    logic [7:0]   address;

    // Write stage in the group's channel. The write word reaches sixteen
    // banks across the partition, which half a cycle cannot cover, so each
    // group takes it one cycle earlier on the rising edge. Reads and writes
    // never meet, because the passes are apart by a whole flush.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_banks_q <= 4'd0;
      end else begin
        write_banks_q <= write_valid ? write_banks[4 * group +: 4] : 4'd0;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      write_address_q <= write_address;
      write_word_q    <= write_word;
    end

    // Read stage in the group's channel, for the same reason. The read word
    // reaches the engine input register one cycle later than without it.
    logic [3:0] read_hit_q;
    logic [7:0] read_address_q;
    logic [1:0] read_lane_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_hit_q <= 4'd0;
      end else begin
        read_hit_q <= read_hit;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      read_address_q <= read_address;
      read_lane_q    <= read_lane;
    end

    assign address = (|write_banks_q) ? write_address_q : read_address_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank

      assign read_hit[bank] = read_valid & (read_bank == 4'(4 * group + bank));

      rfe_ct_bank u_bank (
        .clk        (clk),
        .enable     (write_banks_q[bank] | read_hit_q[bank]),
        .write      (write_banks_q[bank]),
        .address    (address),
        .write_word (write_word_q),
        .read_word  (bank_word[bank])
      );

    end

    // Read select, one cycle after the request
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_select_q <= 4'd0;
      end else begin
        bank_select_q <= read_hit_q;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      lane_select_q <= 4'b0001 << read_lane_q;
    end

    // First level, bank then lane
    assign selected_bank = (bank_word[0] & {128{bank_select_q[0]}})
                         | (bank_word[1] & {128{bank_select_q[1]}})
                         | (bank_word[2] & {128{bank_select_q[2]}})
                         | (bank_word[3] & {128{bank_select_q[3]}});

    assign group_word[group] = (selected_bank[31:0]   & {32{lane_select_q[0]}})
                             | (selected_bank[63:32]  & {32{lane_select_q[1]}})
                             | (selected_bank[95:64]  & {32{lane_select_q[2]}})
                             | (selected_bank[127:96] & {32{lane_select_q[3]}});

  end

  // Second level. Only the group that was read drives a nonzero word.
  assign read_word = group_word[0] | group_word[1] | group_word[2] | group_word[3];

endmodule
