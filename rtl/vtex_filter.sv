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

  // Sums are built as rows, reduced by full-adder levels and added once by a
  // Kogge-Stone adder, modulo 2^24.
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
  // Cycle 12: horizontal sum and vertical difference
  // --------------------------------------------------------------------------

  // For each pixel and channel the stage forms
  //   top        = t0 * 256 + fx * (t1 - t0) + 128
  //   difference = (t2 - t0) * 256 + fx * (t3 - t2) - fx * (t1 - t0)
  // that is h0 + 128 and h1 - h0. The texel differences are taken digit by
  // digit in radix 4 without a carry, so every digit (-3 to 3) selects a
  // multiple of fx at once. A negative row is inverted, its sign fills the
  // row to the top, and its +1 sits in the low zeros of the next row. The
  // rounding term 128 of the vertical step is folded into the top sum.
  logic [1:0][7:0]       frac_u;
  logic [1:0][7:0]       frac_v;
  logic [1:0][3:0][15:0] top;
  logic [1:0][3:0][16:0] difference;

  assign frac_u[0] = in_request.frac_u0;
  assign frac_u[1] = in_request.frac_u1;
  assign frac_v[0] = in_request.frac_v0;
  assign frac_v[1] = in_request.frac_v1;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_horizontal
    logic [3:0][9:0] multiple;
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0]     triple;
    // verilator lint_on UNUSEDSIGNAL

    // Multiples of fx, shared by the four channels
    assign triple      = prefix_sum(24'(frac_u[pixel]), 24'({frac_u[pixel], 1'b0}));
    assign multiple[0] = '0;
    assign multiple[1] = 10'(frac_u[pixel]);
    assign multiple[2] = 10'({frac_u[pixel], 1'b0});
    assign multiple[3] = triple[9:0];

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [7:0]       texel_0;
      logic [7:0]       texel_1;
      logic [7:0]       texel_2;
      logic [7:0]       texel_3;
      logic [3:0]       top_negative;
      logic [3:0]       top_positive;
      logic [3:0]       bottom_negative;
      logic [4:0][23:0] top_rows;
      logic [8:0][23:0] difference_rows;
      logic [1:0][23:0] top_1;
      logic [1:0][23:0] top_2;
      logic [1:0][23:0] top_3;
      logic [1:0][23:0] difference_1a;
      logic [1:0][23:0] difference_1b;
      logic [1:0][23:0] difference_1c;
      logic [1:0][23:0] difference_2a;
      logic [1:0][23:0] difference_2b;
      logic [1:0][23:0] difference_3;
      logic [1:0][23:0] difference_4;
      // verilator lint_off UNUSEDSIGNAL
      logic [23:0]      column_step;
      logic [23:0]      top_total;
      logic [23:0]      difference_total;
      // verilator lint_on UNUSEDSIGNAL

      assign texel_0 = in_request.texels[4 * pixel][8 * channel +: 8];
      assign texel_1 = in_request.texels[4 * pixel + 1][8 * channel +: 8];
      assign texel_2 = in_request.texels[4 * pixel + 2][8 * channel +: 8];
      assign texel_3 = in_request.texels[4 * pixel + 3][8 * channel +: 8];

      // Digit rows: rows 0 to 3 of the top sum, and of the difference the
      // bottom digits (rows 0 to 3) and the negated top digits (rows 4 to 7)
      for (genvar k = 0; k < 4; k++) begin : g_digit
        logic signed [2:0] top_digit;
        logic signed [2:0] bottom_digit;
        logic [1:0]        top_magnitude;
        logic [1:0]        bottom_magnitude;
        logic [9:0]        top_multiple;
        logic [9:0]        bottom_multiple;
        logic [15:0]       top_row;
        logic [16:0]       bottom_row;
        logic [16:0]       negated_row;

        assign top_digit    = 3'(texel_1[2 * k +: 2]) - 3'(texel_0[2 * k +: 2]);
        assign bottom_digit = 3'(texel_3[2 * k +: 2]) - 3'(texel_2[2 * k +: 2]);

        assign top_negative[k]    = top_digit[2];
        assign top_positive[k]    = !top_digit[2] & (top_digit[1:0] != 2'd0);
        assign bottom_negative[k] = bottom_digit[2];
        assign top_magnitude      = top_digit[2] ? 2'(-top_digit) : top_digit[1:0];
        assign bottom_magnitude   = bottom_digit[2] ? 2'(-bottom_digit) : bottom_digit[1:0];
        assign top_multiple       = multiple[top_magnitude];
        assign bottom_multiple    = multiple[bottom_magnitude];

        assign top_row     = 16'({{6{top_negative[k]}}, top_multiple ^ {10{top_negative[k]}}} << (2 * k));
        assign bottom_row  = 17'({{7{bottom_negative[k]}}, bottom_multiple ^ {10{bottom_negative[k]}}} << (2 * k));
        assign negated_row = 17'({{7{top_positive[k]}}, top_multiple ^ {10{top_positive[k]}}} << (2 * k));

        if (k == 0) begin : g_first
          assign top_rows[k]            = 24'(top_row);
          assign difference_rows[k]     = 24'(bottom_row);
          assign difference_rows[k + 4] = 24'(negated_row);
        end else begin : g_next
          assign top_rows[k]            = 24'(top_row) | (24'(top_negative[k - 1]) << (2 * k - 2));
          assign difference_rows[k]     = 24'(bottom_row) | (24'(bottom_negative[k - 1]) << (2 * k - 2));
          assign difference_rows[k + 4] = 24'(negated_row) | (24'(top_positive[k - 1]) << (2 * k - 2));
        end
      end

      // Rows at bit 8: t0 for the top sum and t2 - t0 for the difference. The
      // +1 of the last digit rows and the rounding term sit below them, the
      // two +1 of the difference as their sum.
      assign column_step        = prefix_sum(24'({1'b0, texel_2, 1'b1}), 24'({1'b1, ~texel_0, 1'b1}));
      assign top_rows[4]        = 24'({texel_0, 1'b1, top_negative[3], 6'd0});
      assign difference_rows[8] = 24'({column_step[9:1], bottom_negative[3] & top_positive[3],
                                       bottom_negative[3] ^ top_positive[3], 6'd0});

      // Top sum
      assign top_1     = compress(top_rows[0], top_rows[1], top_rows[2]);
      assign top_2     = compress(top_1[0], top_1[1], top_rows[3]);
      assign top_3     = compress(top_2[0], top_2[1], top_rows[4]);
      assign top_total = prefix_sum(top_3[0], top_3[1]);

      // Difference
      assign difference_1a    = compress(difference_rows[0], difference_rows[1], difference_rows[2]);
      assign difference_1b    = compress(difference_rows[3], difference_rows[4], difference_rows[5]);
      assign difference_1c    = compress(difference_rows[6], difference_rows[7], difference_rows[8]);
      assign difference_2a    = compress(difference_1a[0], difference_1a[1], difference_1b[0]);
      assign difference_2b    = compress(difference_1b[1], difference_1c[0], difference_1c[1]);
      assign difference_3     = compress(difference_2a[0], difference_2a[1], difference_2b[0]);
      assign difference_4     = compress(difference_3[0], difference_3[1], difference_2b[1]);
      assign difference_total = prefix_sum(difference_4[0], difference_4[1]);

      assign top[pixel][channel]        = top_total[15:0];
      assign difference[pixel][channel] = difference_total[16:0];
    end
  end

  // Radix-4 Booth digits of fy. Digit 4 of an 8-bit fraction is fy[7] and
  // never negative.
  typedef struct packed {
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;
    logic       high;
  } weight_t;

  weight_t [1:0] weight;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_weight
    logic [8:0] booth_bits;

    assign booth_bits         = {frac_v[pixel], 1'b0};
    assign weight[pixel].high = frac_v[pixel][7];

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [2:0] group;

      assign group                     = booth_bits[2 * j +: 3];
      assign weight[pixel].one[j]      = group[1] ^ group[0];
      assign weight[pixel].two[j]      = (group == 3'b011) | (group == 3'b100);
      assign weight[pixel].negative[j] = group[2] & !(group[1] & group[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal register
  // --------------------------------------------------------------------------

  // Each channel has its own copy of the fy digits, so that a digit flop
  // drives one channel's rows rather than a buffer tree across the filter.
  logic                  stage_valid;
  logic [7:0]            stage_tag;
  logic [1:0]            stage_enable;
  weight_t [1:0][3:0]    stage_weight;
  logic [1:0][3:0][15:0] stage_top;
  logic [1:0][3:0][16:0] stage_difference;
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
    stage_tag        <= in_request.tag;
    stage_enable     <= in_request.pixel_enable;
    stage_weight[0]  <= {4{weight[0]}};
    stage_weight[1]  <= {4{weight[1]}};
    stage_top        <= top;
    stage_difference <= difference;
  end

  // --------------------------------------------------------------------------
  // Cycle 13: vertical weights and rounding
  // --------------------------------------------------------------------------

  // out = (top * 256 + fy * difference) >> 16, modulo 2^24. Each Booth row
  // is 18 bits with its sign bit inverted, and the constant that this
  // leaves, -(2^17 + 2^19 + 2^21 + 2^23), is spread over the free high bits
  // of rows 0 to 2. Row 4 is the difference times fy[7] at bit 8, whose
  // sign falls above bit 23.
  logic [1:0][31:0] pixel_color;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_vertical
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      weight_t          digits;
      logic [16:0]      value;
      logic [5:0][23:0] rows;
      logic [1:0][23:0] level_1a;
      logic [1:0][23:0] level_1b;
      logic [1:0][23:0] level_2;
      logic [1:0][23:0] level_3;
      // verilator lint_off UNUSEDSIGNAL
      logic [23:0]      total;
      // verilator lint_on UNUSEDSIGNAL

      assign digits = stage_weight[pixel][channel];
      assign value  = stage_difference[pixel][channel];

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
      assign rows[5] = {stage_top[pixel][channel], 8'd0};

      assign level_1a = compress(rows[0], rows[1], rows[2]);
      assign level_1b = compress(rows[3], rows[4], rows[5]);
      assign level_2  = compress(level_1a[0], level_1a[1], level_1b[0]);
      assign level_3  = compress(level_2[0], level_2[1], level_1b[1]);
      assign total    = prefix_sum(level_3[0], level_3[1]);

      assign pixel_color[pixel][8 * channel +: 8] = stage_enable[pixel] ? total[23:16] : 8'd0;
    end
  end

  assign result_valid = stage_valid;
  assign result_data  = {stage_tag, pixel_color[1], pixel_color[0]};

endmodule
