// ============================================================================
// vtex_decoder.sv    Residual decoder, sector register to texels
// ============================================================================

module vtex_decoder
  import vtex_pkg::*;
#(
  // The parameter overrides the package default on purpose.
  // verilator lint_off VARHIDDEN
  parameter int DECODE_LANES = vtex_pkg::DECODE_LANES
  // verilator lint_on VARHIDDEN
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Pass and sector from the bank read
  input  logic              in_valid,
  // The row addresses the banks only.
  // verilator lint_off UNUSEDSIGNAL
  input  pending_pass_t     in_pass,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][127:0] sector_data,

  // Decoded request to the filter
  output logic              out_valid,
  output filter_input_t     out_request,

  output logic              idle
);

  if (!(DECODE_LANES == 4 || DECODE_LANES == 8)) begin : lanes_unsupported
    vtex_decoder_lanes_must_be_4_or_8 unsupported ();
  end

  localparam int  LANES      = DECODE_LANES;
  localparam bit  TWO_HALVES = DECODE_LANES == 4;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] pixel_enable;
    logic [7:0] frac_u0;
    logic [7:0] frac_v0;
    logic [7:0] frac_u1;
    logic [7:0] frac_v1;
  } request_fields_t;

  typedef struct packed {
    request_fields_t request;
    logic            last;
    logic            raw;
    logic [7:0]      mask;
  } decode_pass_t;

  // Header h sits at bits 11h+10:11h, base in bits 7:0 and width in 10:8
  function automatic logic [2:0] header_width(input logic [511:0] sector, input int header);
    return sector[11 * header + 8 +: 3];
  endfunction

  // Residual start 44n for the n subblocks that the sector holds, zero for
  // a raw sector
  function automatic logic [7:0] residual_start(input logic [1:0] code, input logic [1:0] sector);
    case (code)
      2'd0:    return 8'd176;
      2'd1:    return 8'd88;
      2'd2:    return sector == 2'd0 ? 8'd88 : 8'd44;
      default: return 8'd0;
    endcase
  endfunction

  // Subblock position among those that the sector holds
  function automatic logic [1:0] held_position(input logic [1:0] code, input logic [1:0] sector,
                                               input logic [1:0] subblock);
    case (code)
      2'd0:    return subblock;
      2'd1:    return {1'b0, subblock[0]};
      default: return sector == 2'd0 ? {1'b0, subblock[0]} : 2'd0;
    endcase
  endfunction

  // One Sklansky level: each header in the upper half of a block of 2 * span
  // headers adds the last sum of the lower half
  function automatic logic [15:0][5:0] sklansky_level(input logic [15:0][5:0] sums, input int span);
    logic [15:0][5:0] result;

    for (int header = 0; header < 16; header++) begin
      if (header % (2 * span) >= span) begin
        result[header] = sums[header] + sums[header / (2 * span) * (2 * span) + span - 1];
      end else begin
        result[header] = sums[header];
      end
    end
    return result;
  endfunction

  // Seven bits at any of 128 offsets within a bank: 16-bit steps by a
  // one-hot select, 8-bit and 4-bit steps by one fine bit each, then 1-bit
  // steps by the two lowest fine bits together. Bit 7 is the eighth bit of
  // a byte-aligned window and serves raw sectors only.
  //
  // Each fine bit comes from two flops, one per value, so that every select
  // is an AND-OR of flop outputs. One flop and an inverter per bit mapped to
  // more cells.
  function automatic logic [7:0] bank_window(input logic [133:0] bits,
                                             input logic [7:0]   coarse,
                                             input logic [3:0]   fine,
                                             input logic [3:0]   fine_n);
    logic [21:0] by_16;
    logic [13:0] by_8;
    logic [9:0]  by_4;
    logic [6:0]  by_1;

    by_16 = '0;
    for (int step = 0; step < 8; step++) begin
      by_16 |= {22{coarse[step]}} & bits[16 * step +: 22];
    end

    by_8 = ({14{fine[3]}} & by_16[8 +: 14]) | ({14{fine_n[3]}} & by_16[0 +: 14]);
    by_4 = ({10{fine[2]}} & by_8[4 +: 10])  | ({10{fine_n[2]}} & by_8[0 +: 10]);

    by_1 = ({7{fine[1] & fine[0]}} & by_4[3 +: 7])
         | ({7{fine[1] & fine_n[0]}} & by_4[2 +: 7])
         | ({7{fine_n[1] & fine[0]}} & by_4[1 +: 7])
         | ({7{fine_n[1] & fine_n[0]}} & by_4[0 +: 7]);

    return {by_4[7], by_1};
  endfunction

  // ==========================================================================
  // Cycle 7: sector register
  // ==========================================================================

  logic             parse_valid;
  logic             parse_half;
  logic [511:0]     parse_sector;
  decode_pass_t     parse_pass;
  logic [1:0]       parse_code;
  logic [1:0]       parse_sector_index;
  logic [7:0][1:0]  parse_subblock;
  logic [7:0][3:0]  parse_texel;

  // Stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
      parse_half  <= 1'b0;
    end else begin
      parse_valid <= in_valid | (TWO_HALVES & parse_valid & ~parse_half);
      parse_half  <= TWO_HALVES & parse_valid & ~parse_half;
    end
  end

  // Sector register
  logic sector_load;
  logic sector_clk;

  assign sector_load = in_valid & ~in_pass.info.empty;

  vtex_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      (sector_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    parse_sector <= sector_data;
  end

  // Pass register
  logic parse_pass_clk;

  vtex_clock_gate u_parse_pass_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (parse_pass_clk)
  );

  always_ff @(posedge parse_pass_clk) begin
    parse_pass.request.tag          <= in_pass.info.tag;
    parse_pass.request.pixel_enable <= in_pass.info.pixel_enable;
    parse_pass.request.frac_u0      <= in_pass.info.frac_u0;
    parse_pass.request.frac_v0      <= in_pass.info.frac_v0;
    parse_pass.request.frac_u1      <= in_pass.info.frac_u1;
    parse_pass.request.frac_v1      <= in_pass.info.frac_v1;
    parse_pass.last                 <= in_pass.info.last;
    parse_pass.raw                  <= in_pass.code == 2'd3;
    parse_pass.mask                 <= in_pass.info.mask;
    parse_code                      <= in_pass.code;
    parse_sector_index              <= in_pass.sector;
    parse_subblock                  <= in_pass.info.subblock;
    parse_texel                     <= in_pass.info.texel;
  end

  // ==========================================================================
  // Cycle 8: width sums and subblock positions
  // ==========================================================================

  // The field offset is 16 * (k + S) + L + t * w, with 44n = 16k + L and S
  // the sum of the widths before the header. This cycle sums the widths
  // within each group of eight headers with three Sklansky levels, once per
  // sector. Cycle 9 adds k to each sum and the lower group's total to the
  // upper group.

  logic [15:0][5:0]      width_before;
  logic [15:0][5:0]      width_sum_2;
  logic [15:0][5:0]      width_sum_4;
  logic [15:0][5:0]      width_sum_8;
  logic [LANES-1:0][1:0] parse_position;

  assign width_before[0] = 6'd0;

  for (genvar header = 1; header < 16; header++) begin : header_widths
    assign width_before[header] = 6'(header_width(parse_sector, header - 1));
  end

  assign width_sum_2 = sklansky_level(width_before, 1);
  assign width_sum_4 = sklansky_level(width_sum_2, 2);
  assign width_sum_8 = sklansky_level(width_sum_4, 4);

  // Texels by lane, and the position of each texel's subblock among those
  // held. A raw pass takes the bank of the texel as its position and
  // selects no header in cycle 9.
  logic [7:0]            parse_start;
  logic [LANES-1:0][3:0] parse_lane_texel;
  logic [LANES-1:0][3:0] parse_header_select;

  assign parse_start = residual_start(parse_code, parse_sector_index);

  for (genvar lane = 0; lane < LANES; lane++) begin : parse_lanes
    logic [1:0] subblock;

    if (TWO_HALVES) begin : half_texels
      assign subblock               = parse_half ? parse_subblock[lane + 4] : parse_subblock[lane];
      assign parse_lane_texel[lane] = parse_half ? parse_texel[lane + 4]    : parse_texel[lane];
    end else begin : all_texels
      assign subblock               = parse_subblock[lane];
      assign parse_lane_texel[lane] = parse_texel[lane];
    end

    assign parse_position[lane] = parse_pass.raw ? parse_lane_texel[lane][3:2]
                                                 : held_position(parse_code, parse_sector_index, subblock);

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        parse_header_select[lane][position] = ~parse_pass.raw & (parse_position[lane] == 2'(position));
      end
    end
  end

  // ==========================================================================
  // Cycle 8 to 9 registers
  // ==========================================================================

  logic                  offset_valid;
  logic                  offset_half;
  decode_pass_t          offset_pass;
  logic [7:0]            offset_start;
  logic [LANES-1:0][1:0] offset_position;
  logic [LANES-1:0][3:0] offset_header_select;
  logic [LANES-1:0][3:0] offset_texel;
  logic [15:0][5:0]      offset_group_sum;
  logic [15:0][2:0]      offset_width;
  logic [511:0]          shift_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_half  <= 1'b0;
    end else begin
      offset_valid <= parse_valid;
      offset_half  <= parse_half;
    end
  end

  logic offset_pass_load;
  logic offset_sector_load;
  logic offset_lane_load;
  logic offset_pass_clk;
  logic offset_sector_clk;
  logic offset_lane_clk;

  assign offset_pass_load   = parse_valid & ~parse_half;
  assign offset_sector_load = offset_pass_load & (|parse_pass.mask);
  assign offset_lane_load   = parse_valid & (|parse_pass.mask);

  vtex_clock_gate u_offset_pass_gate (
    .clk         (clk),
    .enable      (offset_pass_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_pass_clk)
  );

  vtex_clock_gate u_offset_sector_gate (
    .clk         (clk),
    .enable      (offset_sector_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_sector_clk)
  );

  vtex_clock_gate u_offset_lane_gate (
    .clk         (clk),
    .enable      (offset_lane_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_lane_clk)
  );

  always_ff @(posedge offset_pass_clk) begin
    offset_pass  <= parse_pass;
    offset_start <= parse_start;
  end

  always_ff @(posedge offset_lane_clk) begin
    offset_position      <= parse_position;
    offset_header_select <= parse_header_select;
    offset_texel         <= parse_lane_texel;
  end

  always_ff @(posedge offset_sector_clk) begin
    offset_group_sum <= width_sum_8;
  end

  // At four lanes the next sector loads no earlier than the edge on which
  // this one moves to cycle 10, so the cycle 10 register copies the cycle 7
  // register and cycle 9 keeps only the widths. At eight lanes a new sector
  // may load on every edge, and three sectors are live at once. The middle
  // copy is held inverted, so that each copy loads from the inverting
  // output of the flops before it with no inverter between.
  if (TWO_HALVES) begin : width_copy
    always_ff @(posedge offset_sector_clk) begin
      for (int header = 0; header < 16; header++) begin
        offset_width[header] <= header_width(parse_sector, header);
      end
    end

    assign shift_source = parse_sector;
  end else begin : sector_copy
    logic [511:0] offset_sector_n;

    always_ff @(posedge offset_sector_clk) begin
      offset_sector_n <= ~parse_sector;
    end

    for (genvar header = 0; header < 16; header++) begin : widths
      assign offset_width[header] = ~header_width(offset_sector_n, header);
    end

    assign shift_source = ~offset_sector_n;
  end

  // ==========================================================================
  // Cycle 9: field offsets
  // ==========================================================================

  // With Q = k + S for the texel's header and L + t * w = 16q + r, the 16-bit
  // step is (Q mod 8 + q) mod 8, and the bank is Q div 8 plus the carry of
  // that sum, formed in cycle 10.
  //
  // Raw texel t, channel c is at bit 32t + 8c. A raw pass selects no header,
  // its term for width 0 is 32 * t[1:0], c[1] joins the step and c[0] bit 3,
  // and the eighths of header 4p + c are p, the texel's bank.

  logic [15:0][2:0] header_step;
  logic [15:0][3:0] header_eighths;
  logic [15:0][3:0] header_bank;

  // Headers, once per sector
  for (genvar header = 0; header < 16; header++) begin : offset_headers
    logic [6:0] start_sum;

    if (header < 8) begin : lower_group
      assign start_sum = 7'(offset_start[7:4]) + 7'(offset_group_sum[header]);
    end else begin : upper_group
      assign start_sum = 7'(offset_start[7:4]) + 7'(offset_group_sum[header]) + 7'(offset_group_sum[7]);
    end

    assign header_step[header]    = start_sum[2:0];
    assign header_eighths[header] = offset_pass.raw ? 4'(header / 4) : start_sum[6:3];

    // Eighths at and above 4 select no bank
    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        header_bank[header][bank] = header_eighths[header] == 4'(bank);
      end
    end
  end

  logic [LANES-1:0][3:0][7:0] lane_coarse;
  logic [LANES-1:0][3:0][3:0] lane_fine;
  logic [LANES-1:0][3:0][3:0] lane_fine_n;
  logic [LANES-1:0][3:0]      lane_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : offset_lanes
    logic [3:0]      texel;
    logic [3:0]      position_select;
    logic [7:0][6:0] texel_term;

    assign position_select = offset_header_select[lane];
    assign texel           = offset_texel[lane];

    // L + t * w for every width
    always_comb begin
      texel_term[0] = offset_pass.raw ? {texel[1:0], 5'd0} : 7'(offset_start[3:0]);
      for (int width = 1; width < 8; width++) begin
        texel_term[width] = 7'(offset_start[3:0]) + 7'(texel) * 7'(width);
      end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : channels
      logic [2:0] step;
      logic [2:0] width;
      logic [7:0] width_select;
      logic [6:0] term;
      logic [3:0] fine;
      logic [3:0] step_sum;

      // Header of the texel's subblock
      always_comb begin
        step  = '0;
        width = '0;
        for (int position = 0; position < 4; position++) begin
          step  |= {3{position_select[position]}} & header_step[4 * position + channel];
          width |= {3{position_select[position]}} & offset_width[4 * position + channel];
        end
      end

      assign width_select = 8'b1 << width;

      always_comb begin
        term = '0;
        for (int index = 0; index < 8; index++) begin
          term |= {7{width_select[index]}} & texel_term[index];
        end
      end

      assign step_sum = 4'(step | {2'd0, offset_pass.raw & 1'(channel / 2)}) + 4'(term[6:4]);

      assign fine = term[3:0] | {offset_pass.raw & 1'(channel % 2), 3'd0};

      assign lane_coarse[lane][channel] = 8'b1 << step_sum[2:0];
      assign lane_fine[lane][channel]   = fine;
      assign lane_fine_n[lane][channel] = ~fine;
      assign lane_carry[lane][channel]  = step_sum[3];
    end
  end

  // ==========================================================================
  // Cycle 9 to 10 registers
  // ==========================================================================

  logic                        shift_valid;
  logic                        shift_half;
  logic [511:0]                shift_sector;
  decode_pass_t                shift_pass;
  logic [LANES-1:0][1:0]       shift_position;
  logic [15:0][3:0]            shift_bank;
  logic [LANES-1:0][3:0][7:0]  shift_coarse;
  logic [LANES-1:0][3:0][3:0]  shift_fine;
  logic [LANES-1:0][3:0][3:0]  shift_fine_n;
  logic [LANES-1:0][3:0]       shift_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_half  <= 1'b0;
    end else begin
      shift_valid <= offset_valid;
      shift_half  <= offset_half;
    end
  end

  logic shift_pass_load;
  logic shift_sector_load;
  logic shift_lane_load;
  logic shift_pass_clk;
  logic shift_sector_clk;
  logic shift_lane_clk;

  assign shift_pass_load   = offset_valid & ~offset_half;
  assign shift_sector_load = shift_pass_load & (|offset_pass.mask);
  assign shift_lane_load   = offset_valid & (|offset_pass.mask);

  vtex_clock_gate u_shift_pass_gate (
    .clk         (clk),
    .enable      (shift_pass_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_pass_clk)
  );

  vtex_clock_gate u_shift_sector_gate (
    .clk         (clk),
    .enable      (shift_sector_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_sector_clk)
  );

  vtex_clock_gate u_shift_lane_gate (
    .clk         (clk),
    .enable      (shift_lane_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_lane_clk)
  );

  always_ff @(posedge shift_pass_clk) begin
    shift_pass <= offset_pass;
  end

  always_ff @(posedge shift_sector_clk) begin
    shift_sector  <= shift_source;
    shift_bank    <= header_bank;
  end

  always_ff @(posedge shift_lane_clk) begin
    shift_position <= offset_position;
    shift_coarse   <= lane_coarse;
    shift_fine     <= lane_fine;
    shift_fine_n   <= lane_fine_n;
    shift_carry    <= lane_carry;
  end

  // ==========================================================================
  // Cycle 10: variable shift
  // ==========================================================================

  // Each bank window sees the next bank's low six bits, so that a field may
  // straddle two banks. Bits at and above 512 read as zero.
  logic [3:0][133:0] bank_bits;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    if (bank == 3) begin : top_bank
      assign bank_bits[bank] = {6'd0, shift_sector[128 * bank +: 128]};
    end else begin : lower_bank
      assign bank_bits[bank] = {shift_sector[128 * (bank + 1) +: 6], shift_sector[128 * bank +: 128]};
    end
  end

  logic [LANES-1:0][3:0][7:0] lane_field;
  logic [LANES-1:0][3:0][2:0] lane_width;

  for (genvar lane = 0; lane < LANES; lane++) begin : shift_lanes
    logic [3:0] position_select;

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        position_select[position] = shift_position[lane] == 2'(position);
      end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : channels
      logic [3:0]      bank_before_carry;
      logic [3:0]      bank_select;
      logic [3:0][7:0] window;

      // Header's bank, one higher on a carry. Offsets at and above 512
      // select no bank.
      always_comb begin
        bank_before_carry = '0;
        for (int position = 0; position < 4; position++) begin
          bank_before_carry |= {4{position_select[position]}} & shift_bank[4 * position + channel];
        end
      end

      assign bank_select = shift_carry[lane][channel] ? {bank_before_carry[2:0], 1'b0} : bank_before_carry;

      // Window within each bank, then the bank
      always_comb begin
        lane_field[lane][channel] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          window[bank] = bank_window(bank_bits[bank], shift_coarse[lane][channel], shift_fine[lane][channel],
                                     shift_fine_n[lane][channel]);
          lane_field[lane][channel] |= {8{bank_select[bank]}} & window[bank];
        end
      end

      // Width of the texel's header
      always_comb begin
        lane_width[lane][channel] = '0;
        for (int position = 0; position < 4; position++) begin
          lane_width[lane][channel] |= {3{position_select[position]}} & header_width(shift_sector, 4 * position + channel);
        end
      end
    end
  end

  // ==========================================================================
  // Cycle 10 to 11 registers
  // ==========================================================================

  logic                        add_valid;
  logic                        add_half;
  decode_pass_t                add_pass;
  logic [15:0][7:0]            add_base;
  logic [LANES-1:0][1:0]       add_position;
  logic [LANES-1:0][3:0][7:0]  add_field;
  logic [LANES-1:0][3:0][2:0]  add_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_half  <= 1'b0;
    end else begin
      add_valid <= shift_valid;
      add_half  <= shift_half;
    end
  end

  logic add_pass_load;
  logic add_base_load;
  logic add_lane_load;
  logic add_pass_clk;
  logic add_base_clk;
  logic add_lane_clk;

  assign add_pass_load = shift_valid & ~shift_half;
  assign add_base_load = add_pass_load & (|shift_pass.mask);
  assign add_lane_load = shift_valid & (|shift_pass.mask);

  vtex_clock_gate u_add_pass_gate (
    .clk         (clk),
    .enable      (add_pass_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_pass_clk)
  );

  vtex_clock_gate u_add_base_gate (
    .clk         (clk),
    .enable      (add_base_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_base_clk)
  );

  vtex_clock_gate u_add_lane_gate (
    .clk         (clk),
    .enable      (add_lane_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_lane_clk)
  );

  always_ff @(posedge add_pass_clk) begin
    add_pass <= shift_pass;
  end

  // A raw pass adds its field to a zero base
  always_ff @(posedge add_base_clk) begin
    for (int header = 0; header < 16; header++) begin
      add_base[header] <= shift_pass.raw ? 8'd0 : shift_sector[11 * header +: 8];
    end
  end

  always_ff @(posedge add_lane_clk) begin
    add_position <= shift_position;
    add_field    <= lane_field;
    add_width    <= lane_width;
  end

  // ==========================================================================
  // Cycle 11: sign extension and base add
  // ==========================================================================

  logic [LANES-1:0][31:0] lane_texel;

  for (genvar lane = 0; lane < LANES; lane++) begin : add_lanes
    logic [3:0] position_select;

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        position_select[position] = add_position[lane] == 2'(position);
      end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : channels
      logic [7:0] field;
      logic [7:0] base;
      logic [2:0] width;
      logic       sign;
      logic [7:0] residual;

      assign field = add_field[lane][channel];
      assign width = add_width[lane][channel];

      always_comb begin
        base = '0;
        for (int position = 0; position < 4; position++) begin
          base |= {8{position_select[position]}} & add_base[4 * position + channel];
        end
      end

      assign sign = (width != 3'd0) & field[width - 3'd1];

      // A raw field takes no sign extension
      always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          residual[bit_index] = (add_pass.raw | (bit_index < int'(width))) ? field[bit_index] : sign;
        end
      end

      assign lane_texel[lane][8 * channel +: 8] = base + residual;
    end
  end

  // ==========================================================================
  // Texel slots and pixel register
  // ==========================================================================

  // The pixel register holds the texels that the filter reads next, so the
  // pixel is selected here, after the base add, and the filter's first stage
  // starts from flops.
  logic [4*FILTER_PIXELS-1:0][31:0] pixel_texel;

  if (TWO_HALVES) begin : one_pixel
    logic [3:0][31:0] held_texel;

    // At four lanes the first half of the last pass loads pixel 0 and the
    // second half pixel 1. A slot that the pass does not decode keeps its
    // texel from an earlier pass. Slots 0 to 3 are kept in the pixel
    // register, which only first halves load before the last pass, and
    // slots 4 to 7 in the held texels.
    for (genvar slot = 0; slot < 4; slot++) begin : slots
      logic        held_load;
      logic        held_clk;
      logic [31:0] held;
      logic        pixel_load;
      logic        take_lane;
      logic        pixel_clk;
      logic [31:0] texel;

      // The last pass hands its texels of pixel 1 straight to the pixel
      // register, so only earlier passes load the held texels.
      assign held_load = add_valid & add_half & add_pass.mask[slot + 4] & ~add_pass.last;

      vtex_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held <= lane_texel[slot];
      end

      assign held_texel[slot] = held;

      assign pixel_load = add_valid & (add_half ? add_pass.last : add_pass.mask[slot]);
      assign take_lane  = ~add_half | add_pass.mask[slot + 4];

      vtex_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pixel_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        texel <= take_lane ? lane_texel[slot] : held_texel[slot];
      end

      assign pixel_texel[slot] = texel;
    end
  end else begin : two_pixels
    // At eight lanes every slot has its own lane and both pixels go out
    // together.
    for (genvar slot = 0; slot < 8; slot++) begin : slots
      logic        pixel_load;
      logic        pixel_clk;
      logic [31:0] texel;

      assign pixel_load = add_valid & add_pass.mask[slot];

      vtex_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pixel_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        texel <= lane_texel[slot];
      end

      assign pixel_texel[slot] = texel;
    end
  end

  // ==========================================================================
  // Request output
  // ==========================================================================

  // The filter sizes its input from the package, so the lane count must
  // match it.
  if (DECODE_LANES != vtex_pkg::DECODE_LANES) begin : lanes_differ_from_package
    vtex_decoder_lanes_must_match_package unsupported ();
  end

  logic pass_done;
  logic pixel_done;
  logic request_open;

  assign pass_done  = add_valid & (add_half == TWO_HALVES);
  assign pixel_done = add_valid & add_pass.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      request_open <= 1'b0;
    end else begin
      out_valid <= pixel_done;
      if (pass_done) begin
        request_open <= ~add_pass.last;
      end
    end
  end

  // Fields of the pixels in the pixel register
  logic                                  last_pixel;
  logic [FILTER_PIXELS-1:0]              pixel_enable;
  logic [FILTER_PIXELS-1:0][7:0]         pixel_frac_u;
  logic [FILTER_PIXELS-1:0][7:0]         pixel_frac_v;
  weight_multiples_t [FILTER_PIXELS-1:0] multiples;

  if (TWO_HALVES) begin : one_pixel_fields
    assign last_pixel      = add_half;
    assign pixel_enable[0] = add_half ? add_pass.request.pixel_enable[1] : add_pass.request.pixel_enable[0];
    assign pixel_frac_u[0] = add_half ? add_pass.request.frac_u1 : add_pass.request.frac_u0;
    assign pixel_frac_v[0] = add_half ? add_pass.request.frac_v1 : add_pass.request.frac_v0;
  end else begin : two_pixel_fields
    assign last_pixel      = 1'b1;
    assign pixel_enable    = add_pass.request.pixel_enable;
    assign pixel_frac_u[0] = add_pass.request.frac_u0;
    assign pixel_frac_u[1] = add_pass.request.frac_u1;
    assign pixel_frac_v[0] = add_pass.request.frac_v0;
    assign pixel_frac_v[1] = add_pass.request.frac_v1;
  end

  // The filter takes fu, 3 * fu, 256 - fu and 3 * (256 - fu) as ready
  // multiples, so that no adder sits in front of its first stage.
  for (genvar pixel = 0; pixel < FILTER_PIXELS; pixel++) begin : g_multiples
    assign multiples[pixel].triple            = 10'(pixel_frac_u[pixel]) + 10'({pixel_frac_u[pixel], 1'b0});
    assign multiples[pixel].complement        = 9'd256 - 9'(pixel_frac_u[pixel]);
    assign multiples[pixel].complement_triple = 10'd768 - 10'(pixel_frac_u[pixel])
                                              - 10'({pixel_frac_u[pixel], 1'b0});
  end

  // Output fields
  logic                                  out_fields_clk;
  logic [7:0]                            out_tag;
  logic                                  out_last_pixel;
  logic [FILTER_PIXELS-1:0]              out_pixel_enable;
  logic [FILTER_PIXELS-1:0][7:0]         out_frac_u;
  logic [FILTER_PIXELS-1:0][7:0]         out_frac_v;
  weight_multiples_t [FILTER_PIXELS-1:0] out_multiples;

  vtex_clock_gate u_out_fields_gate (
    .clk         (clk),
    .enable      (pixel_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_fields_clk)
  );

  always_ff @(posedge out_fields_clk) begin
    out_tag          <= add_pass.request.tag;
    out_last_pixel   <= last_pixel;
    out_pixel_enable <= pixel_enable;
    out_frac_u       <= pixel_frac_u;
    out_frac_v       <= pixel_frac_v;
    out_multiples    <= multiples;
  end

  assign out_request.tag          = out_tag;
  assign out_request.last_pixel   = out_last_pixel;
  assign out_request.pixel_enable = out_pixel_enable;
  assign out_request.frac_u       = out_frac_u;
  assign out_request.frac_v       = out_frac_v;
  assign out_request.multiples_u  = out_multiples;
  assign out_request.texels       = pixel_texel;

  assign idle = ~(in_valid | parse_valid | offset_valid | shift_valid | add_valid | out_valid | request_open);

endmodule
