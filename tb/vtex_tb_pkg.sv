// ============================================================================
// vtex_tb_pkg.sv    Surfaces, encoder and reference sampler for the bench
// ============================================================================

package vtex_tb_pkg;

  typedef logic [511:0] sector_t;

  typedef struct packed {
    logic [31:0] data_base;
    logic [31:0] meta_base;
    logic [13:0] width_m1;
    logic [13:0] height_m1;
    logic [3:0]  pitch_shift;
    logic        enable;
  } descriptor_t;

  typedef enum int {
    CONTENT_RANDOM,
    CONTENT_CONSTANT,
    CONTENT_SWEEP,
    CONTENT_OVERFULL,
    CONTENT_IMAGE
  } content_t;

  // A surface owns a range of block slots and of metadata lines. Blocks are
  // encoded on first use, so a large surface costs only what is sampled.
  typedef struct {
    logic [31:0] data_base;
    logic [31:0] meta_base;
    int unsigned blocks;
    int          code;
    content_t    content;
    logic [31:0] colour;
    int unsigned seed;
    int          width;
    int          height;
    int          pitch_shift;
  } surface_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors;
  surface_t    surfaces[$];
  sector_t     memory[logic [33:0]];
  bit          block_built[logic [31:0]];
  sector_t     image[0:65535];
  bit          image_loaded;
  logic [31:0] next_data_base;
  logic [31:0] next_meta_base;

  // Encoder coverage: code, sector, position, channel, width
  int          width_seen[3][3][4][4][8];
  int          raw_blocks;
  int          incompressible_blocks;
  int          overfull_sectors;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %s", why);
    $error("%s", why);
  endfunction

  function automatic void reset_state();
    errors                = 0;
    image_loaded          = 1'b0;
    next_data_base        = 32'h0100_0000;
    next_meta_base        = 32'h0080_0000;
    raw_blocks            = 0;
    incompressible_blocks = 0;
    overfull_sectors      = 0;
    surfaces.delete();
    memory.delete();
    block_built.delete();
    foreach (width_seen[code, sector, position, channel, width])
      width_seen[code][sector][position][channel][width] = 0;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    /* verilator no_inline_task */
    int unsigned h;
    h = a ^ (b * 32'h9E37_79B1);
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic sector_t random_sector();
    /* verilator no_inline_task */
    sector_t value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic int get_bits(sector_t value, int offset, int width);
    /* verilator no_inline_task */
    int field;
    field = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (offset + bit_index < 512 && value[offset + bit_index])
        field = field | (1 << bit_index);
    return field;
  endfunction

  function automatic void put_bits(ref sector_t value, input int offset, input int width, input int field);
    /* verilator no_inline_task */
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (offset + bit_index < 512)
        value[offset + bit_index] = field[bit_index];
  endfunction

  function automatic int sign_extend(int field, int width);
    /* verilator no_inline_task */
    if (width == 0)
      return 0;
    if (field[width-1])
      return field - (1 << width);
    return field;
  endfunction

  // Sector, position in it and subblocks held, for a subblock under a code
  function automatic void place_subblock(input int code, input int subblock, output int sector, output int position,
                                         output int held);
    /* verilator no_inline_task */
    case (code)
      0: begin
        sector   = 0;
        position = subblock;
        held     = 4;
      end
      1: begin
        sector   = subblock >> 1;
        position = subblock & 1;
        held     = 2;
      end
      2: begin
        sector   = (subblock < 2) ? 0 : subblock - 1;
        position = (subblock < 2) ? subblock : 0;
        held     = (subblock < 2) ? 2 : 1;
      end
      default: begin
        sector   = subblock;
        position = 0;
        held     = 1;
      end
    endcase
  endfunction

  // ==========================================================================
  // Decoder
  // ==========================================================================

  function automatic logic [31:0] decode_texel(sector_t sectors[4], int code, int x, int y);
    /* verilator no_inline_task */
    int          subblock;
    int          texel;
    int          sector;
    int          position;
    int          held;
    int          preceding;
    int          header;
    int          base;
    int          width;
    int          field;
    logic [31:0] value;

    subblock = 2 * ((y >> 2) & 1) + ((x >> 2) & 1);
    texel    = 4 * (y & 3) + (x & 3);
    if (code == 3)
      return sectors[subblock][32*texel +: 32];

    place_subblock(code, subblock, sector, position, held);
    preceding = 0;
    for (int earlier = 0; earlier < position; earlier++)
      for (int channel = 0; channel < 4; channel++)
        preceding += get_bits(sectors[sector], 44 * earlier + 11 * channel + 8, 3);

    for (int channel = 0; channel < 4; channel++) begin
      header               = get_bits(sectors[sector], 44 * position + 11 * channel, 11);
      base                 = header & 255;
      width                = header >> 8;
      field                = get_bits(sectors[sector], 44 * held + 16 * preceding + texel * width, width);
      value[8*channel +: 8] = 8'(base + sign_extend(field, width));
      preceding           += width;
    end
    return value;
  endfunction

  // ==========================================================================
  // Surface memory
  // ==========================================================================

  function automatic int unsigned line_count(int s);
    return (surfaces[s].blocks + 255) / 256;
  endfunction

  function automatic int owner_of_sector(input logic [33:0] address, output int unsigned index);
    logic [31:0] offset;
    index = 0;
    foreach (surfaces[s]) begin
      offset = address[33:2] - surfaces[s].data_base;
      if (offset < surfaces[s].blocks) begin
        index = offset;
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int owner_of_line(input logic [33:0] address, output int unsigned line);
    logic [33:0] offset;
    line = 0;
    foreach (surfaces[s]) begin
      offset = address - {surfaces[s].meta_base, 2'b00};
      if (offset < line_count(s)) begin
        line = offset;
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int block_code(int s, int unsigned index);
    if (surfaces[s].code >= 0)
      return surfaces[s].code;
    return mix(surfaces[s].seed, index) % 4;
  endfunction

  function automatic void build_line(int s, int unsigned line);
    logic [33:0] address;
    sector_t     value;
    int unsigned index;
    address = {surfaces[s].meta_base, 2'b00} + 34'(line);
    for (int slot = 0; slot < 256; slot++) begin
      index = line * 256 + slot;
      if (index < surfaces[s].blocks)
        value[2*slot +: 2] = 2'(block_code(s, index));
      else
        value[2*slot +: 2] = 2'($urandom);
    end
    memory[address] = value;
  endfunction

  function automatic int pick_width(int limit);
    /* verilator no_inline_task */
    int top;
    top = (limit < 7) ? limit : 7;
    if (top <= 0)
      return 0;
    return $urandom_range(top, 0);
  endfunction

  // Encodes one block from its own random texels, then decodes every texel
  // back as a check of the encoder against the decoder.
  function automatic void build_block(int s, int unsigned index);
    logic [31:0] block_addr;
    int          code;
    logic [31:0] texels[64];
    sector_t     sectors[4];
    int          widths[4][4];
    int          residual;
    int          base;
    int          preceding;
    int          budget;
    int          order[$];
    int          pick;
    int          forced_header;
    int          forced_width;
    int          held;
    int          subblock;
    int          x;
    int          y;
    int          header_index;
    bit          constant;
    bit          overfull;

    block_addr = surfaces[s].data_base + index;
    if (block_built.exists(block_addr))
      return;
    block_built[block_addr] = 1'b1;

    code          = block_code(s, index);
    constant      = (surfaces[s].content == CONTENT_CONSTANT);
    overfull      = (surfaces[s].content == CONTENT_OVERFULL);
    forced_header = (surfaces[s].content == CONTENT_SWEEP) ? int'(index % 16) : -1;
    forced_width  = int'((index / 16) % 8);
    header_index  = 0;
    for (int k = 0; k < 4; k++)
      sectors[k] = random_sector();

    // Raw block
    if (code == 3) begin
      raw_blocks++;
      for (int t = 0; t < 64; t++)
        texels[t] = constant ? surfaces[s].colour : $urandom;
      if (!constant && $urandom_range(1, 0) == 1) begin
        int channel;
        int first;
        int second;
        incompressible_blocks++;
        subblock = $urandom_range(3, 0);
        channel  = $urandom_range(3, 0);
        first    = $urandom_range(15, 0);
        second   = (first + $urandom_range(15, 1)) % 16;
        x        = 4 * (subblock & 1) + (first & 3);
        y        = 4 * (subblock >> 1) + (first >> 2);
        texels[8*y + x][8*channel +: 8] = 8'd0;
        x        = 4 * (subblock & 1) + (second & 3);
        y        = 4 * (subblock >> 1) + (second >> 2);
        texels[8*y + x][8*channel +: 8] = 8'd128;
      end
      for (int sb = 0; sb < 4; sb++)
        for (int t = 0; t < 16; t++)
          sectors[sb][32*t +: 32] = texels[8 * (4 * (sb >> 1) + (t >> 2)) + 4 * (sb & 1) + (t & 3)];
    end

    // Compressed sectors
    else begin
      for (int sector = 0; sector <= code; sector++) begin
        int first_subblock;
        held           = (code == 0) ? 4 : (code == 1 || sector == 0) ? 2 : 1;
        first_subblock = (code == 0) ? 0 : (code == 1) ? 2 * sector : (sector == 0) ? 0 : sector + 1;

        // Widths within the 512-bit rule
        budget = (512 - 44 * held) / 16;
        order.delete();
        for (int h = 0; h < 4 * held; h++)
          if (header_index + h != forced_header)
            order.push_back(h);
        order.shuffle();
        if (forced_header >= header_index && forced_header < header_index + 4 * held)
          order.push_front(forced_header - header_index);
        foreach (order[i]) begin
          pick = order[i];
          if (header_index + pick == forced_header)
            widths[pick / 4][pick % 4] = forced_width;
          else if (overfull)
            widths[pick / 4][pick % 4] = $urandom_range(7, 0);
          else
            widths[pick / 4][pick % 4] = pick_width(budget);
          budget -= widths[pick / 4][pick % 4];
        end
        if (budget < 0)
          overfull_sectors++;

        // Headers, then residual fields
        preceding = 0;
        for (int position = 0; position < held; position++) begin
          subblock = first_subblock + position;
          for (int channel = 0; channel < 4; channel++) begin
            int width;
            width = widths[position][channel];
            width_seen[code][sector][position][channel][width]++;
            base = constant ? int'(surfaces[s].colour[8*channel +: 8]) : int'($urandom_range(255, 0));
            put_bits(sectors[sector], 44 * position + 11 * channel, 11, (width << 8) | base);
            for (int t = 0; t < 16; t++) begin
              if (width == 0 || constant)
                residual = 0;
              else
                residual = int'($urandom_range((1 << width) - 1, 0)) - (1 << (width - 1));
              put_bits(sectors[sector], 44 * held + 16 * preceding + t * width, width, residual);
              x = 4 * (subblock & 1) + (t & 3);
              y = 4 * (subblock >> 1) + (t >> 2);
              texels[8*y + x][8*channel +: 8] = 8'(base + residual);
            end
            preceding += width;
          end
        end
        header_index += 4 * held;
      end
    end

    // A sector already read as something else, such as a metadata line at
    // the same address, keeps what L2 returned for it
    for (int sector = 0; sector <= code; sector++)
      if (!memory.exists({block_addr, 2'(sector)}))
        memory[{block_addr, 2'(sector)}] = sectors[sector];

    if (!overfull)
      for (int t = 0; t < 64; t++)
        if (decode_texel(sectors, code, t % 8, t / 8) !== texels[t])
          fail($sformatf("bench encoder: block %h texel %0d decodes to %h, built %h", block_addr, t,
                         decode_texel(sectors, code, t % 8, t / 8), texels[t]));
  endfunction

  // Sector as L2 holds it, encoded on first use
  function automatic sector_t read_sector(logic [33:0] address);
    int          s;
    int unsigned offset;
    if (memory.exists(address))
      return memory[address];
    if (image_loaded && address < 34'd65536)
      return image[address[15:0]];
    s = owner_of_sector(address, offset);
    if (s >= 0 && surfaces[s].content != CONTENT_IMAGE) begin
      build_block(s, offset);
      return memory.exists(address) ? memory[address] : '0;
    end
    s = owner_of_line(address, offset);
    if (s >= 0 && surfaces[s].content != CONTENT_IMAGE) begin
      build_line(s, offset);
      return memory[address];
    end
    return '0;
  endfunction

  // ==========================================================================
  // Surfaces
  // ==========================================================================

  function automatic int unsigned blocks_of(int width, int height, int pitch_shift);
    /* verilator no_inline_task */
    return (((height - 1) >> 3) << pitch_shift) + ((width - 1) >> 3) + 1;
  endfunction

  function automatic int add_surface(int width, int height, int pitch_shift, int code, content_t content,
                                     logic [31:0] colour = 32'h0);
    surface_t surface;
    surface.blocks      = blocks_of(width, height, pitch_shift);
    surface.data_base   = next_data_base + $urandom_range(15, 0);
    surface.meta_base   = next_meta_base;
    surface.code        = code;
    surface.content     = content;
    surface.colour      = colour;
    surface.seed        = $urandom;
    surface.width       = width;
    surface.height      = height;
    surface.pitch_shift = pitch_shift;
    next_data_base      = surface.data_base + surface.blocks + 32'd16;
    next_meta_base      = next_meta_base + (surface.blocks + 1023) / 1024 + 1;
    surfaces.push_back(surface);
    return surfaces.size() - 1;
  endfunction

  // Surface placed at given bases, for wrap-around of block and line addresses
  function automatic int add_surface_at(logic [31:0] data_base, logic [31:0] meta_base, int width, int height,
                                        int pitch_shift, int code, content_t content);
    surface_t surface;
    surface.blocks      = blocks_of(width, height, pitch_shift);
    surface.data_base   = data_base;
    surface.meta_base   = meta_base;
    surface.code        = code;
    surface.content     = content;
    surface.colour      = 32'h0;
    surface.seed        = $urandom;
    surface.width       = width;
    surface.height      = height;
    surface.pitch_shift = pitch_shift;
    surfaces.push_back(surface);
    return surfaces.size() - 1;
  endfunction

  function automatic descriptor_t surface_descriptor(int s);
    descriptor_t d;
    d.data_base   = surfaces[s].data_base;
    d.meta_base   = surfaces[s].meta_base;
    d.width_m1    = 14'(surfaces[s].width - 1);
    d.height_m1   = 14'(surfaces[s].height - 1);
    d.pitch_shift = 4'(surfaces[s].pitch_shift);
    d.enable      = 1'b1;
    return d;
  endfunction

  // ==========================================================================
  // Reference sampler
  // ==========================================================================

  function automatic void footprint(input logic [23:0] coordinate, input bit point, output int first,
                                    output int second, output int fraction);
    /* verilator no_inline_task */
    int value;
    value = int'(signed'(coordinate));
    if (point) begin
      first    = value >>> 8;
      second   = first;
      fraction = 0;
    end
    else begin
      value    = value - 128;
      first    = value >>> 8;
      second   = first + 1;
      fraction = value & 255;
    end
  endfunction

  function automatic int address_map(int coordinate, int size_m1, bit wrap);
    /* verilator no_inline_task */
    int mapped;
    mapped = wrap ? (coordinate & size_m1) : coordinate;
    if (mapped < 0)
      return 0;
    if (mapped > size_m1)
      return size_m1;
    return mapped;
  endfunction

  function automatic void texel_place(input descriptor_t d, input int x, input int y, output logic [31:0] block_addr,
                                      output logic [33:0] line_addr, output int code);
    logic [23:0] index;
    sector_t     line;
    index      = 24'(((y >> 3) << d.pitch_shift) + (x >> 3));
    block_addr = d.data_base + 32'(index);
    line_addr  = {d.meta_base, 2'b00} + 34'(index[23:8]);
    line       = read_sector(line_addr);
    code       = line[2*index[7:0] +: 2];
  endfunction

  function automatic logic [31:0] fetch_texel(descriptor_t d, int x, int y);
    logic [31:0] block_addr;
    logic [33:0] line_addr;
    int          code;
    sector_t     sectors[4];
    texel_place(d, x, y, block_addr, line_addr, code);
    for (int k = 0; k < 4; k++)
      sectors[k] = (k <= code) ? read_sector({block_addr, 2'(k)}) : '0;
    return decode_texel(sectors, code, x & 7, y & 7);
  endfunction

  function automatic logic [31:0] bilinear(logic [31:0] texels[4], int fx, int fy);
    /* verilator no_inline_task */
    logic [31:0] value;
    int          h0;
    int          h1;
    for (int channel = 0; channel < 4; channel++) begin
      h0 = int'(texels[0][8*channel +: 8]) * (256 - fx) + int'(texels[1][8*channel +: 8]) * fx;
      h1 = int'(texels[2][8*channel +: 8]) * (256 - fx) + int'(texels[3][8*channel +: 8]) * fx;
      value[8*channel +: 8] = 8'((h0 * (256 - fy) + h1 * fy + 32768) >> 16);
    end
    return value;
  endfunction

  // Mapped texel coordinates of the four footprint texels of one pixel
  function automatic void pixel_texels(input logic [111:0] request, input descriptor_t d, input int pixel,
                                       output int xs[4], output int ys[4], output int fx, output int fy);
    /* verilator no_inline_task */
    int x0;
    int x1;
    int y0;
    int y1;
    footprint(request[48*pixel +: 24], request[111], x0, x1, fx);
    footprint(request[48*pixel + 24 +: 24], request[111], y0, y1, fy);
    x0    = address_map(x0, int'(d.width_m1), request[109]);
    x1    = address_map(x1, int'(d.width_m1), request[109]);
    y0    = address_map(y0, int'(d.height_m1), request[110]);
    y1    = address_map(y1, int'(d.height_m1), request[110]);
    xs[0] = x0;
    ys[0] = y0;
    xs[1] = x1;
    ys[1] = y0;
    xs[2] = x0;
    ys[2] = y1;
    xs[3] = x1;
    ys[3] = y1;
  endfunction

  function automatic logic [71:0] reference_result(logic [111:0] request, descriptor_t d);
    logic [71:0] result;
    logic [31:0] texels[4];
    int          xs[4];
    int          ys[4];
    int          fx;
    int          fy;
    result         = '0;
    result[71:64]  = request[106:99];
    if (!d.enable)
      return result;
    for (int pixel = 0; pixel < 2; pixel++)
      if (request[107 + pixel]) begin
        pixel_texels(request, d, pixel, xs, ys, fx, fy);
        for (int k = 0; k < 4; k++)
          texels[k] = fetch_texel(d, xs[k], ys[k]);
        result[32*pixel +: 32] = bilinear(texels, fx, fy);
      end
    return result;
  endfunction

  // Passes: one for each sector that the enabled texels touch
  function automatic int pass_count(logic [111:0] request, descriptor_t d);
    bit          touched[logic [33:0]];
    int          xs[4];
    int          ys[4];
    int          fx;
    int          fy;
    int          sector;
    int          position;
    int          held;
    int          code;
    logic [31:0] block_addr;
    logic [33:0] line_addr;
    if (!d.enable || request[108:107] == 2'b00)
      return 1;
    for (int pixel = 0; pixel < 2; pixel++)
      if (request[107 + pixel]) begin
        pixel_texels(request, d, pixel, xs, ys, fx, fy);
        for (int k = 0; k < 4; k++) begin
          texel_place(d, xs[k], ys[k], block_addr, line_addr, code);
          place_subblock(code, 2 * ((ys[k] >> 2) & 1) + ((xs[k] >> 2) & 1), sector, position, held);
          touched[{block_addr, 2'(sector)}] = 1'b1;
        end
      end
    return touched.size();
  endfunction

  // ==========================================================================
  // Request words
  // ==========================================================================

  // Coordinate whose footprint starts at texel first with fraction, bilinear
  function automatic logic [23:0] bilinear_coordinate(int first, int fraction);
    /* verilator no_inline_task */
    return 24'((first << 8) + 128 + fraction);
  endfunction

  function automatic logic [23:0] point_coordinate(int texel, int fraction);
    /* verilator no_inline_task */
    return 24'((texel << 8) + fraction);
  endfunction

  function automatic logic [111:0] make_request(int desc, int tag, logic [1:0] enable, bit wrap_u, bit wrap_v,
                                                bit point, logic [23:0] u0, logic [23:0] v0, logic [23:0] u1,
                                                logic [23:0] v1);
    /* verilator no_inline_task */
    logic [111:0] request;
    request[23:0]    = u0;
    request[47:24]   = v0;
    request[71:48]   = u1;
    request[95:72]   = v1;
    request[98:96]   = 3'(desc);
    request[106:99]  = 8'(tag);
    request[108:107] = enable;
    request[109]     = wrap_u;
    request[110]     = wrap_v;
    request[111]     = point;
    return request;
  endfunction

endpackage
