// ---------------------------------------------------------------------------
// rfe_ct_bank.sv  Corner-turn SRAM bank with falling-edge inputs
// ---------------------------------------------------------------------------

module rfe_ct_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_word,
  output logic [127:0] read_word
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_word_q;

  // Every macro input is registered on the falling edge next to its pin, so
  // the macro hold check has half a cycle of margin without hold buffers.
  // These registers have no reset of their own: their sources are reset, so
  // they are cleared half a cycle later, and a reset never has to reach them
  // in half a cycle. Synthesis would otherwise merge the identical copies of
  // the sixteen banks into one, so they are kept.
  (* keep *) always_ff @(negedge clk) begin
    enable_q     <= enable;
    write_q      <= write;
    address_q    <= address;
    write_word_q <= write_word;
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_word_q),
    .rd_out  (read_word)
  );

endmodule
