// ---------------------------------------------------------------------------
// rfe_reorder.sv  Doppler reorder buffer and read-out
// ---------------------------------------------------------------------------

module rfe_reorder (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [6:0]  write_position,
  input  logic        write_half,
  input  logic [31:0] write_sample,

  input  logic        read_valid,
  input  logic [6:0]  read_address,
  input  logic        read_half,
  output logic [31:0] read_sample
);

  // =========================================================================
  // Macro input registers
  // =========================================================================

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        mask_high_q;
  logic        mask_low_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;

  // Registered on the falling edge at the macro pins, as for the corner-turn
  // banks. Position T holds Doppler bin bitrev7(T).
  always_ff @(negedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
      read_enable_q  <= read_valid;
    end
  end

  always_ff @(negedge clk) begin
    write_address_q <= {write_position[0], write_position[1], write_position[2], write_position[3], write_position[4], write_position[5], write_position[6]};
    write_data_q    <= write_sample;
    mask_high_q     <= write_half;
    mask_low_q      <= ~write_half;
    read_address_q  <= read_address;
  end

  logic [63:0] read_word;

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  ({write_data_q, write_data_q}),
    .wmask_in  ({{32{mask_high_q}}, {32{mask_low_q}}}),
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_word)
  );

  // =========================================================================
  // Half select and pin register
  // =========================================================================

  logic read_pending_q;
  logic read_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= read_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sample <= '0;
    end else if (read_pending_q) begin
      read_sample <= read_half_q ? read_word[63:32] : read_word[31:0];
    end
  end

endmodule
