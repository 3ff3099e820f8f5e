// ============================================================================
// vtex_fifo_ram.sv    Pending FIFO memory, 128 rows of 128 bits
// ============================================================================

module vtex_fifo_ram (
  input  logic          clk,
  input  logic          read_en,
  input  logic [6:0]    read_addr,
  output logic [127:0]  read_data,
  input  logic          write_en,
  input  logic [6:0]    write_addr,
  input  logic [127:0]  write_data
);

  // Low half
  fakeregfile_128x64 u_macro_0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0]),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // High half
  fakeregfile_128x64 u_macro_1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64]),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
