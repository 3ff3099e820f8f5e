// ============================================================================
// vtex_filter.sv    Bilinear filter, two samples of four channels
// ============================================================================

module vtex_filter
  import vtex_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  input  filter_input_t in_request,

  output logic          result_valid,
  output logic [71:0]   result_data
);

  // --------------------------------------------------------------------------
  // Carry-save arithmetic
  // --------------------------------------------------------------------------

  // The weighted sums are built as rows of partial products, reduced by
  // full-adder levels and added once by a Kogge-Stone adder, so that each
  // stage keeps a logarithmic depth. All sums are taken modulo 2^24.
  function automatic logic [1:0][23:0] compress(
    input logic [23:0] first_row,
    input logic [23:0] second_row,
    input logic [23:0] third_row
  );
    logic [22:0]      majority;
    logic [1:0][23:0] result;

    majority  = (first_row[22:0] & second_row[22:0]) | (first_row[22:0] & third_row[22:0])
              | (second_row[22:0] & third_row[22:0]);
    result[0] = first_row ^ second_row ^ third_row;
    result[1] = {majority, 1'b0};
    return result;
  endfunction

  function automatic logic [23:0] prefix_sum(input logic [23:0] first_row, input logic [23:0] second_row);
    logic [23:0] generated;
    logic [23:0] propagated;

    generated  = first_row & second_row;
    propagated = first_row ^ second_row;
    for (int distance = 1; distance < 24; distance *= 2) begin
      for (int i = 23; i >= distance; i--) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    return first_row ^ second_row ^ {generated[22:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Cycle 12: horizontal weights
  // --------------------------------------------------------------------------

  // Each horizontal sum is t0 * 256 + fx * (t1 - t0). The difference is
  // split into radix-4 digits that select multiples of fx shared by the
  // pixel, and its sign adds -256 * fx.
  logic [1:0][7:0]       frac_u;
  logic [1:0][7:0]       frac_v;
  logic [1:0][3:0][15:0] top;
  logic [1:0][3:0][15:0] bottom;

  assign frac_u[0] = in_request.frac_u0;
  assign frac_u[1] = in_request.frac_u1;
  assign frac_v[0] = in_request.frac_v0;
  assign frac_v[1] = in_request.frac_v1;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_horizontal
    logic [3:0][9:0] multiple;
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0]     triple;
    logic [23:0]     negated;
    // verilator lint_on UNUSEDSIGNAL

    assign triple  = prefix_sum(24'(frac_u[pixel]), 24'({frac_u[pixel], 1'b0}));
    assign negated = prefix_sum(24'(~frac_u[pixel]), 24'd1);

    assign multiple[0] = '0;
    assign multiple[1] = 10'(frac_u[pixel]);
    assign multiple[2] = {1'b0, frac_u[pixel], 1'b0};
    assign multiple[3] = triple[9:0];

    for (genvar sum = 0; sum < 8; sum++) begin : g_sum
      localparam int CHANNEL = sum % 4;
      localparam int ROW     = sum / 4;

      logic [7:0]       texel_left;
      logic [7:0]       texel_right;
      // verilator lint_off UNUSEDSIGNAL
      logic [23:0]      difference_sum;
      logic [23:0]      total;
      // verilator lint_on UNUSEDSIGNAL
      logic [8:0]       difference;
      logic [5:0][23:0] rows;
      logic [1:0][23:0] level_1a;
      logic [1:0][23:0] level_1b;
      logic [1:0][23:0] level_2;
      logic [1:0][23:0] level_3;

      assign texel_left  = in_request.texels[4 * pixel + 2 * ROW][8 * CHANNEL +: 8];
      assign texel_right = in_request.texels[4 * pixel + 2 * ROW + 1][8 * CHANNEL +: 8];

      // t1 - t0 in nine bits, with the carry in placed below bit 0
      assign difference_sum = prefix_sum({14'd0, 1'b0, texel_right, 1'b1}, {14'd0, 1'b1, ~texel_left, 1'b1});
      assign difference     = difference_sum[9:1];

      assign rows[0] = 24'(multiple[difference[1:0]]);
      assign rows[1] = 24'(multiple[difference[3:2]]) << 2;
      assign rows[2] = 24'(multiple[difference[5:4]]) << 4;
      assign rows[3] = 24'(multiple[difference[7:6]]) << 6;
      assign rows[4] = 24'(texel_left) << 8;
      assign rows[5] = 24'(difference[8] ? negated[7:0] : 8'd0) << 8;

      assign level_1a = compress(rows[0], rows[1], rows[2]);
      assign level_1b = compress(rows[3], rows[4], rows[5]);
      assign level_2  = compress(level_1a[0], level_1a[1], level_1b[0]);
      assign level_3  = compress(level_2[0], level_2[1], level_1b[1]);
      assign total    = prefix_sum(level_3[0], level_3[1]);

      // At most 255 * 256, so the sum is exact in 16 bits
      if (ROW == 0) begin : g_top
        assign top[pixel][CHANNEL] = total[15:0];
      end else begin : g_bottom
        assign bottom[pixel][CHANNEL] = total[15:0];
      end
    end
  end

  // The vertical step uses five radix-4 Booth digits of fy. Digit j has the
  // weight 4^j and a value from -2 to 2, kept as magnitude and sign selects.
  // The top rows take the negated digits, which with top * 256 give
  // top * (256 - fy).
  logic [1:0][4:0] digit_one;
  logic [1:0][4:0] digit_two;
  logic [1:0][4:0] digit_minus;
  logic [1:0][4:0] digit_plus;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_digits
    logic [10:0] booth_bits;

    assign booth_bits = {2'b00, frac_v[pixel], 1'b0};

    for (genvar j = 0; j < 5; j++) begin : g_digit
      logic [2:0] group;

      assign group                 = booth_bits[2 * j +: 3];
      assign digit_one[pixel][j]   = group[1] ^ group[0];
      assign digit_two[pixel][j]   = (group == 3'b011) | (group == 3'b100);
      assign digit_minus[pixel][j] = group[2] & !(group[1] & group[0]);
      assign digit_plus[pixel][j]  = !group[2] & (group[1] | group[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal register
  // --------------------------------------------------------------------------

  logic                  stage_valid;
  logic [7:0]            stage_tag;
  logic [1:0]            stage_enable;
  logic [1:0][4:0]       stage_one;
  logic [1:0][4:0]       stage_two;
  logic [1:0][4:0]       stage_minus;
  logic [1:0][4:0]       stage_plus;
  logic [1:0][3:0][15:0] stage_top;
  logic [1:0][3:0][15:0] stage_bottom;
  logic                  stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  vtex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag    <= in_request.tag;
    stage_enable <= in_request.pixel_enable;
    stage_one    <= digit_one;
    stage_two    <= digit_two;
    stage_minus  <= digit_minus;
    stage_plus   <= digit_plus;
    stage_top    <= top;
    stage_bottom <= bottom;
  end

  // --------------------------------------------------------------------------
  // Cycle 13: vertical weights and rounding
  // --------------------------------------------------------------------------

  // A negative Booth row is inverted, with its +1 placed in the next row
  // of the same kind and its sign extension folded into one constant:
  // bit !negative at 2j + 17 of each row and -2^(2j + 17) in the constant,
  // for j from 0 to 3 and both kinds. With the rounding term 32768 the
  // constant is 0xAC8000. The top row of digit 4 is the only one whose +1
  // has no next row, so it sits at bit 8 of the constant, which is clear.
  localparam logic [23:0] ROUNDING_CONSTANT = 24'hAC8000;

  logic [1:0][31:0] pixel_color;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_vertical
    logic [4:0] top_negative;
    logic [3:0] bottom_negative;

    // Digit 4 of fy is 0 or 1, so only the top row of digit 4 can be negative
    assign top_negative    = stage_plus[pixel];
    assign bottom_negative = stage_minus[pixel][3:0];

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [4:0][23:0] top_rows;
      logic [4:0][23:0] bottom_rows;
      logic [23:0]      base_row;
      logic [23:0]      constant_row;
      logic [1:0][23:0] level_1a;
      logic [1:0][23:0] level_1b;
      logic [1:0][23:0] level_1c;
      logic [1:0][23:0] level_1d;
      logic [1:0][23:0] level_2a;
      logic [1:0][23:0] level_2b;
      logic [1:0][23:0] level_3a;
      logic [1:0][23:0] level_3b;
      logic [1:0][23:0] level_4;
      logic [1:0][23:0] level_5;
      // verilator lint_off UNUSEDSIGNAL
      logic [23:0]      total;
      // verilator lint_on UNUSEDSIGNAL

      for (genvar j = 0; j < 5; j++) begin : g_row
        logic [16:0] top_magnitude;
        logic [16:0] bottom_magnitude;
        logic [23:0] top_row;
        logic [23:0] bottom_row;

        assign top_magnitude    = stage_one[pixel][j] ? {1'b0, stage_top[pixel][channel]}
                                : stage_two[pixel][j] ? {stage_top[pixel][channel], 1'b0} : 17'd0;
        assign bottom_magnitude = stage_one[pixel][j] ? {1'b0, stage_bottom[pixel][channel]}
                                : stage_two[pixel][j] ? {stage_bottom[pixel][channel], 1'b0} : 17'd0;

        assign top_row    = 24'(top_magnitude ^ {17{top_negative[j]}}) << (2 * j);
        assign bottom_row = 24'(bottom_magnitude ^ {17{stage_minus[pixel][j]}}) << (2 * j);

        if (j == 0) begin : g_first
          assign top_rows[j]    = top_row | (24'(!top_negative[j]) << 17);
          assign bottom_rows[j] = bottom_row | (24'(!bottom_negative[j]) << 17);
        end else if (j < 4) begin : g_middle
          assign top_rows[j]    = top_row | (24'(!top_negative[j]) << (2 * j + 17))
                                | (24'(top_negative[j - 1]) << (2 * j - 2));
          assign bottom_rows[j] = bottom_row | (24'(!bottom_negative[j]) << (2 * j + 17))
                                | (24'(bottom_negative[j - 1]) << (2 * j - 2));
        end else begin : g_last
          assign top_rows[j]    = top_row | (24'(top_negative[j - 1]) << (2 * j - 2));
          assign bottom_rows[j] = bottom_row | (24'(bottom_negative[j - 1]) << (2 * j - 2));
        end
      end

      assign base_row     = 24'(stage_top[pixel][channel]) << 8;
      assign constant_row = ROUNDING_CONSTANT | (24'(top_negative[4]) << 8);

      assign level_1a = compress(top_rows[0], top_rows[1], top_rows[2]);
      assign level_1b = compress(top_rows[3], top_rows[4], bottom_rows[0]);
      assign level_1c = compress(bottom_rows[1], bottom_rows[2], bottom_rows[3]);
      assign level_1d = compress(bottom_rows[4], base_row, constant_row);
      assign level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
      assign level_2b = compress(level_1b[1], level_1c[0], level_1c[1]);
      assign level_3a = compress(level_2a[0], level_2a[1], level_2b[0]);
      assign level_3b = compress(level_2b[1], level_1d[0], level_1d[1]);
      assign level_4  = compress(level_3a[0], level_3a[1], level_3b[0]);
      assign level_5  = compress(level_4[0], level_4[1], level_3b[1]);
      assign total    = prefix_sum(level_5[0], level_5[1]);

      assign pixel_color[pixel][8 * channel +: 8] = stage_enable[pixel] ? total[23:16] : 8'd0;
    end
  end

  assign result_valid = stage_valid;
  assign result_data  = {stage_tag, pixel_color[1], pixel_color[0]};

endmodule
