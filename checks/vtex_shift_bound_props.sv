// ============================================================================
// vtex_shift_bound_props.sv    Eighths bound of the decoder's headers
// ============================================================================

module vtex_shift_bound_props #(
  parameter int BOUND = 14
) (
  input logic             clk,
  input logic             rst_n,
  input logic [15:0][3:0] header_eighths
);

  // The registers power up at any value, so the bound is asserted from the
  // first reset edge on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar header = 0; header < 16; header++) begin : headers
    always_comb begin
      if (reset_seen) begin
        eighths_bound: assert (header_eighths[header] <= 4'(BOUND));
      end
    end
  end

endmodule

bind vtex_decoder vtex_shift_bound_props #(
  .BOUND (`SHIFT_BOUND)
) shift_bound (
  .clk            (clk),
  .rst_n          (rst_n),
  .header_eighths (header_eighths)
);
