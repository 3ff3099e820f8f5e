// ============================================================================
// vtex_filter.sv    Bilinear filter, one or two pixels per cycle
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

  // Sums are built as rows, reduced by 3:2 and 4:2 compressors and added
  // once, modulo 2^24.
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

  // The column carry goes one bit up and enters there at the last XOR, so
  // the compressor is three XOR levels deep rather than the four of two
  // full adders.
  function automatic logic [1:0][23:0] compress_four(
    input logic [23:0] first_row,
    input logic [23:0] second_row,
    input logic [23:0] third_row,
    input logic [23:0] fourth_row
  );
    logic [22:0]      column_carry;
    logic [23:0]      carry_in;
    logic [23:0]      partial;
    logic [22:0]      carry;
    logic [1:0][23:0] result;

    column_carry = (first_row[22:0] & second_row[22:0]) | (first_row[22:0] & third_row[22:0])
                 | (second_row[22:0] & third_row[22:0]);
    carry_in     = {column_carry, 1'b0};
    partial      = (first_row ^ second_row) ^ (third_row ^ fourth_row);
    carry        = (partial[22:0] & carry_in[22:0]) | (~partial[22:0] & fourth_row[22:0]);
    result[0]    = partial ^ carry_in;
    result[1]    = {carry, 1'b0};
    return result;
  endfunction

  // Kogge-Stone adder. The carries propagate through a | b rather than
  // a ^ b, which gives the same carries one gate earlier.
  function automatic logic [23:0] prefix_sum(input logic [23:0] first_row, input logic [23:0] second_row);
    logic [23:0] generated;
    logic [23:0] transmitted;

    generated   = first_row & second_row;
    transmitted = first_row | second_row;
    for (int distance = 1; distance < 24; distance *= 2) begin
      for (int i = 23; i >= distance; i--) begin
        generated[i]   = generated[i] | (transmitted[i] & generated[i - distance]);
        transmitted[i] = transmitted[i] & transmitted[i - distance];
      end
    end
    return first_row ^ second_row ^ {generated[22:0], 1'b0};
  endfunction

  // Bits 23:16 of the sum. Bits 15:0 give only their carry, and the top
  // byte is summed for both values of it. With a carry in, bit 16
  // generates whenever one of its inputs is set.
  function automatic logic [7:0] upper_sum(input logic [23:0] first_row, input logic [23:0] second_row);
    logic [23:0]  generated;
    logic [23:0]  transmitted;
    logic [23:16] carried;
    logic [7:0]   sum_without_carry;
    logic [7:0]   sum_with_carry;

    generated   = first_row & second_row;
    transmitted = first_row | second_row;
    for (int distance = 1; distance < 16; distance *= 2) begin
      for (int i = 15; i >= distance; i--) begin
        generated[i]   = generated[i] | (transmitted[i] & generated[i - distance]);
        transmitted[i] = transmitted[i] & transmitted[i - distance];
      end
    end

    carried     = generated[23:16];
    carried[16] = transmitted[16];
    for (int distance = 1; distance < 8; distance *= 2) begin
      for (int i = 23; i >= 16 + distance; i--) begin
        generated[i]   = generated[i] | (transmitted[i] & generated[i - distance]);
        carried[i]     = carried[i] | (transmitted[i] & carried[i - distance]);
        transmitted[i] = transmitted[i] & transmitted[i - distance];
      end
    end

    sum_without_carry = first_row[23:16] ^ second_row[23:16] ^ {generated[22:16], 1'b0};
    sum_with_carry    = first_row[23:16] ^ second_row[23:16] ^ {carried[22:16], 1'b1};
    return generated[15] ? sum_with_carry : sum_without_carry;
  endfunction

  // --------------------------------------------------------------------------
  // Radix-4 digits of texel differences
  // --------------------------------------------------------------------------

  // A digit is the difference high - low of two texel bit pairs, -3 to 3.
  // It selects one of six exact multiples, in the order +1, +2, +3, -1, -2,
  // -3, and selects none for 0.
  function automatic logic [5:0] digit_select(input logic [1:0] low, input logic [1:0] high);
    logic [5:0] select;

    for (int magnitude = 1; magnitude < 4; magnitude++) begin
      select[magnitude - 1] = (3'(high) == 3'(low) + 3'(magnitude));
      select[magnitude + 2] = (3'(low) == 3'(high) + 3'(magnitude));
    end
    return select;
  endfunction

  function automatic logic [10:0] select_multiple(input logic [5:0] select, input logic [5:0][10:0] multiples);
    logic [10:0] row;

    row = '0;
    for (int m = 0; m < 6; m++) begin
      row |= {11{select[m]}} & multiples[m];
    end
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // First stage: horizontal sum and vertical difference
  // --------------------------------------------------------------------------

  // At four decoder lanes one pixel enters per cycle, pixel 0 and then
  // pixel 1 of a request, and at eight lanes both pixels enter together.
  localparam int PIXELS = FILTER_PIXELS;

  // For each pixel and channel the stage forms, with g = 256 - fx,
  //   top        = t0 * 256 + fx * (t1 - t0) + 128
  //   difference = g * (t2 - t0) + fx * (t3 - t1)
  // that is h0 + 128 and h1 - h0. The texel differences are taken digit by
  // digit in radix 4 without a carry, and every digit selects an exact
  // 11-bit multiple of fx or g, negative ones included, so no row needs a
  // +1. The eight difference rows reduce by two levels of 4:2 compressors.
  logic [PIXELS-1:0][3:0][15:0] top;
  logic [PIXELS-1:0][3:0][16:0] difference;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_horizontal
    logic [7:0]       fraction;
    logic [9:0]       triple;
    logic [8:0]       complement;
    logic [9:0]       complement_triple;
    logic [5:0][10:0] fraction_multiple;
    logic [5:0][10:0] complement_multiple;

    assign fraction          = in_request.frac_u[pixel];
    assign triple            = in_request.multiples_u[pixel].triple;
    assign complement        = in_request.multiples_u[pixel].complement;
    assign complement_triple = in_request.multiples_u[pixel].complement_triple;

    // Negatives of fx follow from g, and those of g from fx. -fx is g - 256
    // and -3fx is 3g - 768, both modulo 2^11.
    assign fraction_multiple[0]   = 11'(fraction);
    assign fraction_multiple[1]   = 11'({fraction, 1'b0});
    assign fraction_multiple[2]   = 11'(triple);
    assign fraction_multiple[3]   = {{3{!complement[8]}}, complement[7:0]};
    assign fraction_multiple[4]   = {{2{!complement[8]}}, complement[7:0], 1'b0};
    assign fraction_multiple[5]   = {complement_triple[9:8] + 3'd5, complement_triple[7:0]};

    assign complement_multiple[0] = 11'(complement);
    assign complement_multiple[1] = 11'({complement, 1'b0});
    assign complement_multiple[2] = 11'(complement_triple);
    assign complement_multiple[3] = {3'b111, fraction};
    assign complement_multiple[4] = {2'b11, fraction, 1'b0};
    assign complement_multiple[5] = {triple[9:8] + 3'd5, triple[7:0]};

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [7:0]       texel_0;
      logic [7:0]       texel_1;
      logic [7:0]       texel_2;
      logic [7:0]       texel_3;
      logic [3:0][10:0] top_digit_row;
      logic [3:0][10:0] left_digit_row;
      logic [3:0][10:0] right_digit_row;
      logic [4:0][23:0] top_rows;
      logic [7:0][23:0] difference_rows;
      logic [1:0][23:0] top_1;
      logic [1:0][23:0] top_2;
      logic [1:0][23:0] difference_1a;
      logic [1:0][23:0] difference_1b;
      logic [1:0][23:0] difference_2;
      // verilator lint_off UNUSEDSIGNAL
      logic [23:0]      top_total;
      logic [23:0]      difference_total;
      // verilator lint_on UNUSEDSIGNAL

      assign texel_0 = in_request.texels[4 * pixel][8 * channel +: 8];
      assign texel_1 = in_request.texels[4 * pixel + 1][8 * channel +: 8];
      assign texel_2 = in_request.texels[4 * pixel + 2][8 * channel +: 8];
      assign texel_3 = in_request.texels[4 * pixel + 3][8 * channel +: 8];

      // Digit rows: t1 - t0 times fx for the top sum, and for the
      // difference t2 - t0 times g (left) and t3 - t1 times fx (right)
      for (genvar k = 0; k < 4; k++) begin : g_digit
        assign top_digit_row[k]   = select_multiple(digit_select(texel_0[2 * k +: 2], texel_1[2 * k +: 2]),
                                                    fraction_multiple);
        assign left_digit_row[k]  = select_multiple(digit_select(texel_0[2 * k +: 2], texel_2[2 * k +: 2]),
                                                    complement_multiple);
        assign right_digit_row[k] = select_multiple(digit_select(texel_1[2 * k +: 2], texel_3[2 * k +: 2]),
                                                    fraction_multiple);
      end

      // Rows 1 and 2 carry an inverted sign bit instead of a sign
      // extension, and row 0 is sign-extended with the constant that this
      // leaves, -(2^12 + 2^14) modulo 2^16, folded into its top bits. Row 3
      // reaches bit 15, so its sign falls outside the sum.
      assign top_rows[0] = 24'({3'b101, !top_digit_row[0][10], {2{top_digit_row[0][10]}}, top_digit_row[0][9:0]});
      assign top_rows[1] = 24'({!top_digit_row[1][10], top_digit_row[1][9:0]}) << 2;
      assign top_rows[2] = 24'({!top_digit_row[2][10], top_digit_row[2][9:0]}) << 4;
      assign top_rows[3] = 24'(top_digit_row[3][9:0]) << 6;
      assign top_rows[4] = 24'({texel_0, 1'b1, 7'd0});

      // Rows 0 to 2 of both kinds carry an inverted sign bit, and the
      // constant that this leaves, -(2^11 + 2^13 + 2^15) modulo 2^17, sits
      // above the first left row. Rows 3 end at bit 16, the sign of the
      // difference.
      assign difference_rows[0] = 24'({6'b101011, !left_digit_row[0][10], left_digit_row[0][9:0]});
      assign difference_rows[1] = 24'({!right_digit_row[0][10], right_digit_row[0][9:0]});
      assign difference_rows[2] = 24'({!left_digit_row[1][10], left_digit_row[1][9:0]}) << 2;
      assign difference_rows[3] = 24'({!right_digit_row[1][10], right_digit_row[1][9:0]}) << 2;
      assign difference_rows[4] = 24'({!left_digit_row[2][10], left_digit_row[2][9:0]}) << 4;
      assign difference_rows[5] = 24'({!right_digit_row[2][10], right_digit_row[2][9:0]}) << 4;
      assign difference_rows[6] = 24'(left_digit_row[3]) << 6;
      assign difference_rows[7] = 24'(right_digit_row[3]) << 6;

      // Top sum
      assign top_1     = compress_four(top_rows[0], top_rows[1], top_rows[2], top_rows[3]);
      assign top_2     = compress(top_1[0], top_1[1], top_rows[4]);
      assign top_total = prefix_sum(top_2[0], top_2[1]);

      // Difference
      assign difference_1a    = compress_four(difference_rows[0], difference_rows[1],
                                              difference_rows[2], difference_rows[3]);
      assign difference_1b    = compress_four(difference_rows[4], difference_rows[5],
                                              difference_rows[6], difference_rows[7]);
      assign difference_2     = compress_four(difference_1a[0], difference_1a[1],
                                              difference_1b[0], difference_1b[1]);
      assign difference_total = prefix_sum(difference_2[0], difference_2[1]);

      assign top[pixel][channel]        = top_total[15:0];
      assign difference[pixel][channel] = difference_total[16:0];
    end
  end

  // Radix-4 Booth digits of fy. Digit 4 of an 8-bit fraction is fy[7] and
  // never negative. The digits of a disabled pixel are zero, which with
  // its top row cleared in the second stage makes its color zero.
  typedef struct packed {
    logic       enable;
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;
    logic       high;
  } weight_t;

  weight_t [PIXELS-1:0] weight;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_weight
    logic       enable;
    logic [7:0] fraction;
    logic [8:0] booth_bits;

    assign enable               = in_request.pixel_enable[pixel];
    assign fraction             = in_request.frac_v[pixel];
    assign booth_bits           = {fraction, 1'b0};
    assign weight[pixel].enable = enable;
    assign weight[pixel].high   = enable & fraction[7];

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [2:0] group;

      assign group                     = booth_bits[2 * j +: 3];
      assign weight[pixel].one[j]      = enable & (group[1] ^ group[0]);
      assign weight[pixel].two[j]      = enable & ((group == 3'b011) | (group == 3'b100));
      assign weight[pixel].negative[j] = enable & group[2] & !(group[1] & group[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal register
  // --------------------------------------------------------------------------

  logic                         stage_valid;
  logic [7:0]                   stage_tag;
  weight_t [PIXELS-1:0][3:0]    stage_weight;
  logic [PIXELS-1:0][3:0][15:0] stage_top;
  logic [PIXELS-1:0][3:0][16:0] stage_difference;
  logic                         stage_clk;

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
    stage_tag        <= in_request.tag;
    stage_top        <= top;
    stage_difference <= difference;
  end

  // Each channel has its own copy of the fy digits and the pixel enable,
  // so that a flop drives one channel's rows. The copies are kept, or
  // synthesis merges them back into one flop for all four channels.
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_weight_copy
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      (* keep *)
      always_ff @(posedge stage_clk) begin
        stage_weight[pixel][channel] <= weight[pixel];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second stage: vertical weights and rounding
  // --------------------------------------------------------------------------

  // out = (top * 256 + fy * difference) >> 16, modulo 2^24. Each Booth row
  // is 18 bits with its sign bit inverted, and the constant that this
  // leaves, -(2^17 + 2^19 + 2^21 + 2^23), is spread over the free high bits
  // of rows 0 to 2. Row 4 is the difference times fy[7] at bit 8, whose
  // sign falls above bit 23. Rows 4 and 5 are early, so they share the
  // first level with row 3, and a 4:2 compressor follows.
  logic [PIXELS-1:0][31:0] pixel_color;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_vertical
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      weight_t          digits;
      logic [16:0]      value;
      logic [15:0]      top_value;
      logic [5:0][23:0] rows;
      logic [1:0][23:0] level_1a;
      logic [1:0][23:0] level_1b;
      logic [1:0][23:0] level_2;

      assign digits    = stage_weight[pixel][channel];
      assign value     = stage_difference[pixel][channel];
      assign top_value = digits.enable ? stage_top[pixel][channel] : 16'd0;

      for (genvar j = 0; j < 4; j++) begin : g_row
        logic [17:0] magnitude;
        logic [17:0] signed_row;

        assign magnitude  = digits.one[j] ? {value[16], value} : digits.two[j] ? {value, 1'b0} : 18'd0;
        assign signed_row = magnitude ^ {18{digits.negative[j]}};

        if (j == 0) begin : g_first
          assign rows[j] = 24'({!signed_row[17], signed_row[17], signed_row});
        end else if (j < 3) begin : g_middle
          assign rows[j] = (24'({1'b1, !signed_row[17], signed_row[16:0]}) << (2 * j))
                         | (24'(digits.negative[j - 1]) << (2 * j - 2));
        end else begin : g_last
          assign rows[j] = (24'({!signed_row[17], signed_row[16:0]}) << (2 * j))
                         | (24'(digits.negative[j - 1]) << (2 * j - 2));
        end
      end

      assign rows[4] = {(digits.high ? value[15:0] : 16'd0), 1'b0, digits.negative[3], 6'd0};
      assign rows[5] = {top_value, 8'd0};

      assign level_1a = compress(rows[0], rows[1], rows[2]);
      assign level_1b = compress(rows[3], rows[4], rows[5]);
      assign level_2  = compress_four(level_1a[0], level_1a[1], level_1b[0], level_1b[1]);

      assign pixel_color[pixel][8 * channel +: 8] = upper_sum(level_2[0], level_2[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  if (PIXELS == 1) begin : one_pixel
    logic        stage_last_pixel;
    logic        first_load;
    logic        first_clk;
    logic [31:0] first_color;

    always_ff @(posedge stage_clk) begin
      stage_last_pixel <= in_request.last_pixel;
    end

    // Pixel 0's color waits here while pixel 1 is weighted
    assign first_load = stage_valid & ~stage_last_pixel;

    vtex_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_color <= pixel_color[0];
    end

    assign result_valid = stage_valid & stage_last_pixel;
    assign result_data  = {stage_tag, pixel_color[0], first_color};
  end else begin : two_pixels
    assign result_valid = stage_valid;
    assign result_data  = {stage_tag, pixel_color[1], pixel_color[0]};
  end

endmodule
