// ============================================================================
// vtex_bank_ram.sv    Sector data bank, 256 rows of 128 bits
// ============================================================================

module vtex_bank_ram (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  write_data,
  output logic [127:0]  read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
