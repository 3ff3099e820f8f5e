// ============================================================================
// vtex_tag_ram.sv    Tag memory of one way, 64 sets
// ============================================================================

module vtex_tag_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [27:0]  write_data,
  output logic [27:0]  read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
