// ============================================================================
// vtex_shift_window_miter.sv    Shift windows of release 1.1 against B
// ============================================================================

module vtex_shift_window_miter #(
  parameter int BOUND = 14
) (
  input logic [15:0][3:0]     header_eighths,
  input logic [3:0][3:0][3:0] fine,
  input logic [511:0]         shift_sector,
  input logic [3:0][3:0][7:0] shift_coarse,
  input logic [3:0][3:0]      shift_carry,
  input logic [3:0][1:0]      shift_position
);

  logic [3:0][3:0][7:0] field_released;
  logic [3:0][3:0][7:0] field_derivative;

  vtex_decoder_released released (
    .header_eighths (header_eighths),
    .fine_0_0       (fine[0][0]),
    .fine_0_1       (fine[0][1]),
    .fine_0_2       (fine[0][2]),
    .fine_0_3       (fine[0][3]),
    .fine_1_0       (fine[1][0]),
    .fine_1_1       (fine[1][1]),
    .fine_1_2       (fine[1][2]),
    .fine_1_3       (fine[1][3]),
    .fine_2_0       (fine[2][0]),
    .fine_2_1       (fine[2][1]),
    .fine_2_2       (fine[2][2]),
    .fine_2_3       (fine[2][3]),
    .fine_3_0       (fine[3][0]),
    .fine_3_1       (fine[3][1]),
    .fine_3_2       (fine[3][2]),
    .fine_3_3       (fine[3][3]),
    .shift_sector   (shift_sector),
    .shift_coarse   (shift_coarse),
    .shift_carry    (shift_carry),
    .shift_position (shift_position),
    .lane_field     (field_released)
  );

  vtex_decoder_derivative derivative (
    .header_eighths (header_eighths),
    .fine_0_0       (fine[0][0]),
    .fine_0_1       (fine[0][1]),
    .fine_0_2       (fine[0][2]),
    .fine_0_3       (fine[0][3]),
    .fine_1_0       (fine[1][0]),
    .fine_1_1       (fine[1][1]),
    .fine_1_2       (fine[1][2]),
    .fine_1_3       (fine[1][3]),
    .fine_2_0       (fine[2][0]),
    .fine_2_1       (fine[2][1]),
    .fine_2_2       (fine[2][2]),
    .fine_2_3       (fine[2][3]),
    .fine_3_0       (fine[3][0]),
    .fine_3_1       (fine[3][1]),
    .fine_3_2       (fine[3][2]),
    .fine_3_3       (fine[3][3]),
    .shift_sector   (shift_sector),
    .shift_coarse   (shift_coarse),
    .shift_carry    (shift_carry),
    .shift_position (shift_position),
    .lane_field     (field_derivative)
  );

  // Counts within the bound
  always_comb begin
    for (int header = 0; header < 16; header++) begin
      assume (header_eighths[header] <= 4'(BOUND));
    end
  end

  always_comb begin
    windows_equal: assert (field_released == field_derivative);
  end

endmodule
