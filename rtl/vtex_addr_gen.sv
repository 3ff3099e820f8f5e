// ============================================================================
// vtex_addr_gen.sv    Request capture, texel addressing and block split
// ============================================================================

module vtex_addr_gen
  import vtex_pkg::*;
#(
  // verilator lint_off VARHIDDEN
  parameter int DECODE_LANES = vtex_pkg::DECODE_LANES
  // verilator lint_on VARHIDDEN
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Shader request
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [111:0]      req_data,
  input  logic              accept_enable,
  input  descriptor_t [7:0] descriptors,
  output logic              disabled_event,

  // Block passes
  output logic              out_valid,
  input  logic              out_ready,
  output block_pass_t       out_pass,
  output logic              idle
);

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic             point;
    logic             wrap_v;
    logic             wrap_u;
    logic [1:0]       enable;
    logic [7:0]       tag;
    logic [1:0][23:0] v;
    logic [1:0][23:0] u;
  } request_t;

  // Corner 2 * pixel + k holds x0 and y0 of the pixel for k = 0, x1 and y1
  // for k = 1
  typedef struct packed {
    logic [31:0]      data_base;
    logic [7:0]       data_upper_next;
    logic [31:0]      meta_base;
    logic [17:0]      meta_upper_next;
    logic             disabled;
    logic             empty;
    logic [1:0]       pixel_enable;
    logic [7:0]       tag;
    logic [1:0][7:0]  frac_u;
    logic [1:0][7:0]  frac_v;
    logic [3:0][13:0] x;
    logic [3:0][13:0] y;
    logic [3:0][23:0] row_base;
  } texel_set_t;

  // Texel 4 * pixel + k uses x corner 2 * pixel + k[0] and y corner
  // 2 * pixel + k[1]. The corner tables are flat vectors of 2-bit fields,
  // because Icarus refuses array parameters.
  localparam logic [15:0] X_CORNER = {2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0};
  localparam logic [15:0] Y_CORNER = {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};

  // --------------------------------------------------------------------------
  // Prefix arithmetic
  // --------------------------------------------------------------------------

  // Carry and compare chains are written as prefix trees, because technology
  // mapping keeps close to the depth of the structure that it is given.
  function automatic logic [16:0] plus_one(input logic [16:0] value);
    logic [16:0] carry;

    carry = {value[15:0], 1'b1};
    for (int distance = 1; distance < 17; distance *= 2) begin
      for (int i = 16; i >= distance; i--) begin
        carry[i] = carry[i] & carry[i - distance];
      end
    end
    return value ^ carry;
  endfunction

  function automatic logic [16:0] minus_one(input logic [16:0] value);
    logic [16:0] borrow;

    borrow = {~value[15:0], 1'b1};
    for (int distance = 1; distance < 17; distance *= 2) begin
      for (int i = 16; i >= distance; i--) begin
        borrow[i] = borrow[i] & borrow[i - distance];
      end
    end
    return value ^ borrow;
  endfunction

  function automatic logic greater(input logic [15:0] value, input logic [15:0] limit);
    logic [15:0] above;
    logic [15:0] equal;

    above = value & ~limit;
    equal = ~(value ^ limit);
    for (int width = 1; width < 16; width *= 2) begin
      for (int i = 0; i < 16; i += 2 * width) begin
        above[i] = above[i + width] | (equal[i + width] & above[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return above[0];
  endfunction

  // Sum of three operands: one carry-save level, then a Kogge-Stone adder
  function automatic logic [24:0] sum_of_three(
    input logic [24:0] first_term,
    input logic [24:0] second_term,
    input logic [24:0] third_term
  );
    logic [24:0] partial;
    logic [24:0] shifted_carry;
    logic [24:0] generated;
    logic [24:0] propagated;

    partial       = first_term ^ second_term ^ third_term;
    shifted_carry = {(first_term[23:0] & second_term[23:0]) | (first_term[23:0] & third_term[23:0])
                     | (second_term[23:0] & third_term[23:0]), 1'b0};
    generated     = partial & shifted_carry;
    propagated    = partial ^ shifted_carry;
    for (int distance = 1; distance < 25; distance *= 2) begin
      for (int i = 24; i >= distance; i--) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    return partial ^ shifted_carry ^ {generated[23:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  logic     accept;
  logic     throttle;
  logic     skid_valid;
  logic     skid_load;
  logic     request_valid;
  logic     request_free;
  logic     request_load;
  logic     stage_load;
  request_t request_in;
  request_t request;
  request_t skid;

  // Ready comes from flops only. A request that arrives while the request
  // register is stalled waits in the skid register.
  assign req_ready = !skid_valid & !throttle & accept_enable;
  assign accept    = req_valid & req_ready;

  assign request_free = !request_valid | stage_load;
  assign request_load = request_free & (skid_valid | accept);
  assign skid_load    = accept & !request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (request_free) begin
        request_valid <= skid_valid | accept;
      end
      if (request_free) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Four lanes drain one pass every two cycles
  if (DECODE_LANES == 4) begin : g_throttle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        throttle <= 1'b0;
      end else begin
        throttle <= accept;
      end
    end
  end else begin : g_no_throttle
    assign throttle = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Cycle 0: request capture
  // --------------------------------------------------------------------------

  // Only the skid select sits behind the request port, which arrives late in
  // the cycle
  assign request_in.point  = req_data[111];
  assign request_in.wrap_v = req_data[110];
  assign request_in.wrap_u = req_data[109];
  assign request_in.enable = req_data[108:107];
  assign request_in.tag    = req_data[106:99];
  assign request_in.v[1]   = req_data[95:72];
  assign request_in.u[1]   = req_data[71:48];
  assign request_in.v[0]   = req_data[47:24];
  assign request_in.u[0]   = req_data[23:0];

  // Skid register
  logic skid_clk;

  vtex_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= request_in;
  end

  // Request register
  logic request_clk;

  vtex_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= skid_valid ? skid : request_in;
  end

  // --------------------------------------------------------------------------
  // Descriptor sampling
  // --------------------------------------------------------------------------

  // The descriptor is sampled at the edge after the accepting edge, by the
  // index that the port held at the accepting edge. A request that the stage
  // register does not take at the sampling edge keeps its copy in the
  // descriptor register of the request or skid register, and the copy moves
  // with it from the skid.
  logic        request_fresh;
  logic        request_fresh_copy;
  logic        skid_fresh;
  logic [2:0]  sample_index;
  descriptor_t sampled;
  descriptor_t request_descriptor;
  descriptor_t skid_descriptor;
  descriptor_t descriptor;
  logic        request_descriptor_load;
  logic        skid_descriptor_load;

  always_ff @(posedge clk) begin
    sample_index <= req_data[98:96];
  end

  // request_fresh selects the whole descriptor, so the descriptor gate has
  // a copy of its own, kept apart by keep
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_fresh      <= 1'b0;
      request_fresh_copy <= 1'b0;
      skid_fresh         <= 1'b0;
    end else begin
      request_fresh      <= request_free & !skid_valid & accept;
      request_fresh_copy <= request_free & !skid_valid & accept;
      skid_fresh         <= skid_load;
    end
  end

  // The skid descriptor is taken in the skid's first cycle whether or not
  // the request register frees. When it frees, the skid moves on with the
  // sampled descriptor, and the skid descriptor is never read.
  assign sampled                 = descriptors[sample_index];
  assign request_descriptor_load = (request_free & skid_valid) | (request_fresh_copy & !request_free);
  assign skid_descriptor_load    = skid_fresh;

  logic request_descriptor_clk;
  logic skid_descriptor_clk;

  vtex_clock_gate u_request_descriptor_gate (
    .clk         (clk),
    .enable      (request_descriptor_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_descriptor_clk)
  );

  always_ff @(posedge request_descriptor_clk) begin
    request_descriptor <= (skid_valid & !skid_fresh) ? skid_descriptor : sampled;
  end

  vtex_clock_gate u_skid_descriptor_gate (
    .clk         (clk),
    .enable      (skid_descriptor_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_descriptor_clk)
  );

  always_ff @(posedge skid_descriptor_clk) begin
    skid_descriptor <= sampled;
  end

  assign descriptor = request_fresh ? sampled : request_descriptor;

  // --------------------------------------------------------------------------
  // Cycle 1: half-texel offset, floor, clamp or wrap, block rows
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    MAP_INSIDE = 2'd0,
    MAP_BELOW  = 2'd1,
    MAP_ABOVE  = 2'd2,
    MAP_WRAP   = 2'd3
  } map_case_t;

  function automatic map_case_t map_case(
    input logic [16:0] coordinate,
    input logic [13:0] limit,
    input logic        wrap
  );
    map_case_t result;

    if (wrap) begin
      result = MAP_WRAP;
    end else if (coordinate[16]) begin
      result = MAP_BELOW;
    end else if (greater(coordinate[15:0], {2'b00, limit})) begin
      result = MAP_ABOVE;
    end else begin
      result = MAP_INSIDE;
    end
    return result;
  endfunction

  texel_set_t  texels_in;
  logic [1:0]  pixel_enable_in;
  logic        disabled_in;
  logic [13:0] width_m1;
  logic [13:0] height_m1;
  logic [23:0] limit_row_base;

  assign disabled_in     = !descriptor.enable;
  assign pixel_enable_in = disabled_in ? 2'b00 : request.enable;
  assign width_m1        = descriptor.width_m1;
  assign height_m1       = descriptor.height_m1;

  // Upper address bits with a carry, selected by the low sums in cycle 2
  assign texels_in.data_base       = descriptor.data_base;
  assign texels_in.data_upper_next = descriptor.data_base[31:24] + 8'd1;
  assign texels_in.meta_base       = descriptor.meta_base;
  assign texels_in.meta_upper_next = descriptor.meta_base[31:14] + 18'd1;

  assign texels_in.disabled     = disabled_in;
  assign texels_in.empty        = (pixel_enable_in == 2'b00);
  assign texels_in.pixel_enable = pixel_enable_in;
  assign texels_in.tag          = request.tag;

  // Rows are shifted by the pitch in parallel with the clamp compare, and
  // bits shifted above block index bit 23 are dropped.
  assign limit_row_base = 24'(height_m1[13:3]) << descriptor.pitch_shift;

  // With the half-texel offset, x0 is floor(u) - 1 below the texel centre
  // and floor(u) above it, and the fraction is the low byte with bit 7
  // inverted.
  logic [3:0][16:0] x;
  logic [3:0][16:0] y;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_floor
    logic [16:0] u_integer;
    logic [16:0] v_integer;
    logic        u_upper;
    logic        v_upper;

    assign u_integer = {request.u[pixel][23], request.u[pixel][23:8]};
    assign v_integer = {request.v[pixel][23], request.v[pixel][23:8]};
    assign u_upper   = request.u[pixel][7];
    assign v_upper   = request.v[pixel][7];

    assign x[2 * pixel]     = (request.point | u_upper) ? u_integer : minus_one(u_integer);
    assign x[2 * pixel + 1] = (!request.point & u_upper) ? plus_one(u_integer) : u_integer;
    assign y[2 * pixel]     = (request.point | v_upper) ? v_integer : minus_one(v_integer);
    assign y[2 * pixel + 1] = (!request.point & v_upper) ? plus_one(v_integer) : v_integer;

    assign texels_in.frac_u[pixel] = request.point ? 8'd0 : {!u_upper, request.u[pixel][6:0]};
    assign texels_in.frac_v[pixel] = request.point ? 8'd0 : {!v_upper, request.v[pixel][6:0]};
  end

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    map_case_t   x_case;
    map_case_t   y_case;
    logic [23:0] row_base;
    logic [13:0] x_mapped;
    logic [13:0] y_mapped;
    logic [23:0] row_mapped;

    assign texels_in.x[corner]        = x_mapped;
    assign texels_in.y[corner]        = y_mapped;
    assign texels_in.row_base[corner] = row_mapped;

    assign x_case   = map_case(x[corner], width_m1, request.wrap_u);
    assign y_case   = map_case(y[corner], height_m1, request.wrap_v);
    assign row_base = 24'(y[corner][13:3]) << descriptor.pitch_shift;

    always_comb begin
      case (x_case)
        MAP_WRAP:  x_mapped = x[corner][13:0] & width_m1;
        MAP_BELOW: x_mapped = '0;
        MAP_ABOVE: x_mapped = width_m1;
        default:   x_mapped = x[corner][13:0];
      endcase
      case (y_case)
        MAP_WRAP: begin
          y_mapped   = y[corner][13:0] & height_m1;
          row_mapped = row_base & limit_row_base;
        end
        MAP_BELOW: begin
          y_mapped   = '0;
          row_mapped = '0;
        end
        MAP_ABOVE: begin
          y_mapped   = height_m1;
          row_mapped = limit_row_base;
        end
        default: begin
          y_mapped   = y[corner][13:0];
          row_mapped = row_base;
        end
      endcase
    end
  end

  // Stage register
  logic       stage_valid;
  logic       stage_done;
  logic       pass_emit;
  texel_set_t texels;
  logic       stage_clk;

  assign stage_load = request_valid & (!stage_valid | stage_done);

  vtex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    texels <= texels_in;
  end

  // Corner fields as plain arrays, which loops may index
  logic [13:0] texels_x [4];
  logic [13:0] texels_y [4];
  logic [23:0] texels_row_base [4];

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner_fields
    assign texels_x[corner]        = texels.x[corner];
    assign texels_y[corner]        = texels.y[corner];
    assign texels_row_base[corner] = texels.row_base[corner];
  end

  // --------------------------------------------------------------------------
  // Cycle 2: block split, one block pass per cycle
  // --------------------------------------------------------------------------

  // Blocks are told apart by their coordinates, not by their index, so rows
  // that share blocks under a small pitch still split into separate passes.
  logic [15:0] same_x;
  logic [15:0] same_y;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        same_x[4 * a + b] = (texels_x[a][13:3] == texels_x[b][13:3]);
        same_y[4 * a + b] = (texels_y[a][13:3] == texels_y[b][13:3]);
      end
    end
  end

  logic [7:0] remaining;
  logic [7:0] first;
  logic [3:0] pick_x;
  logic [3:0] pick_y;
  logic [3:0] match_x;
  logic [3:0] match_y;
  logic [7:0] mask;
  logic [7:0] remaining_next;
  logic [7:0] first_next;

  // Texels in the block of the first remaining texel
  always_comb begin
    pick_x  = '0;
    pick_y  = '0;
    match_x = '0;
    match_y = '0;
    for (int i = 0; i < 8; i++) begin
      pick_x[X_CORNER[2 * i +: 2]] |= first[i];
      pick_y[Y_CORNER[2 * i +: 2]] |= first[i];
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        match_x[b] |= pick_x[a] & same_x[4 * a + b];
        match_y[b] |= pick_y[a] & same_y[4 * a + b];
      end
    end
    for (int i = 0; i < 8; i++) begin
      mask[i] = remaining[i] & match_x[X_CORNER[2 * i +: 2]] & match_y[Y_CORNER[2 * i +: 2]];
    end
  end

  assign remaining_next = remaining & ~mask;

  always_comb begin
    first_next = '0;
    for (int i = 7; i >= 0; i--) begin
      if (remaining_next[i]) begin
        first_next = 8'd1 << i;
      end
    end
  end

  // Split state
  logic split_load;

  assign pass_emit  = stage_valid & (!out_valid | out_ready);
  assign stage_done = pass_emit & (remaining_next == '0);
  assign split_load = pass_emit & !stage_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      remaining   <= '0;
      first       <= '0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      remaining   <= {{4{pixel_enable_in[1]}}, {4{pixel_enable_in[0]}}};
      first       <= pixel_enable_in[0] ? 8'h01 : 8'h10;
    end else if (pass_emit) begin
      stage_valid <= !stage_done;
      remaining   <= remaining_next;
      first       <= first_next;
    end
  end

  // Block of the pass, held in the block registers so that the address sums
  // start from flops. They load the block of texel 0, or of texel 4 with
  // pixel 0 disabled, with the stage register, and the block of the next
  // pass at each split.
  logic [10:0] column;
  logic [23:0] row_base;
  logic [10:0] first_column;
  logic [23:0] first_row_base;
  logic [3:0]  pick_x_next;
  logic [3:0]  pick_y_next;
  logic [10:0] column_next;
  logic [23:0] row_base_next;
  logic        block_clk;

  assign first_column   = pixel_enable_in[0] ? texels_in.x[0][13:3] : texels_in.x[2][13:3];
  assign first_row_base = pixel_enable_in[0] ? texels_in.row_base[0] : texels_in.row_base[2];

  always_comb begin
    pick_x_next   = '0;
    pick_y_next   = '0;
    column_next   = '0;
    row_base_next = '0;
    for (int i = 0; i < 8; i++) begin
      pick_x_next[X_CORNER[2 * i +: 2]] |= first_next[i];
      pick_y_next[Y_CORNER[2 * i +: 2]] |= first_next[i];
    end
    for (int a = 0; a < 4; a++) begin
      column_next   |= {11{pick_x_next[a]}} & texels_x[a][13:3];
      row_base_next |= {24{pick_y_next[a]}} & texels_row_base[a];
    end
  end

  vtex_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (stage_load | split_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    column   <= split_load ? column_next : first_column;
    row_base <= split_load ? row_base_next : first_row_base;
  end

  // Addresses. The block index row_base + column stays below 2^24, so each
  // sum carries at most once into the precomputed upper bits.
  block_pass_t pass;
  logic [24:0] line_sum;
  logic [24:0] data_sum;

  assign line_sum = sum_of_three({1'b0, texels.meta_base[13:0], 10'd0}, 25'(row_base), 25'(column));
  assign data_sum = sum_of_three({1'b0, texels.data_base[23:0]}, 25'(row_base), 25'(column));

  assign pass.line_block = line_sum[7:0];
  assign pass.line_addr  = {line_sum[24] ? texels.meta_upper_next : texels.meta_base[31:14], line_sum[23:8]};
  assign pass.block_addr = {data_sum[24] ? texels.data_upper_next : texels.data_base[31:24], data_sum[23:0]};

  assign pass.info.tag          = texels.tag;
  assign pass.info.last         = (remaining_next == '0);
  assign pass.info.empty        = texels.empty;
  assign pass.info.pixel_enable = texels.pixel_enable;
  assign pass.info.frac_u0      = texels.frac_u[0];
  assign pass.info.frac_v0      = texels.frac_v[0];
  assign pass.info.frac_u1      = texels.frac_u[1];
  assign pass.info.frac_v1      = texels.frac_v[1];
  assign pass.info.mask         = mask;

  for (genvar i = 0; i < 8; i++) begin : g_texel
    logic [2:0] texel_x;
    logic [2:0] texel_y;

    assign texel_x = texels.x[X_CORNER[2 * i +: 2]][2:0];
    assign texel_y = texels.y[Y_CORNER[2 * i +: 2]][2:0];

    assign pass.info.subblock[i] = {texel_y[2], texel_x[2]};
    assign pass.info.texel[i]    = {texel_y[1:0], texel_x[1:0]};
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      disabled_event <= 1'b0;
    end else begin
      out_valid      <= pass_emit | (out_valid & !out_ready);
      disabled_event <= pass_emit & texels.disabled;
    end
  end

  vtex_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pass_emit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_pass <= pass;
  end

  assign idle = !request_valid & !skid_valid & !stage_valid & !out_valid;

endmodule
