// ============================================================================
// vtex_pkg.sv    Shared sizes and pass records
// ============================================================================

package vtex_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int DECODE_LANES  = 4;
  localparam int RESULT_DEPTH  = 10;
  localparam int FIFO_SLOTS    = 128;
  localparam int META_LINES    = 16;
  localparam int WAIT_DEPTH    = 16;
  localparam int MISS_DEPTH    = 8;

  // --------------------------------------------------------------------------
  // Surface descriptor, 97 bits
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data_base;
    logic [31:0] meta_base;
    logic [13:0] width_m1;
    logic [13:0] height_m1;
    logic [3:0]  pitch_shift;
    logic        enable;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // Per-request fields carried by every pass, 100 bits
  // --------------------------------------------------------------------------

  // Texel 4*p+k is texel k of pixel p: k = 0 (x0,y0), 1 (x1,y0), 2 (x0,y1),
  // 3 (x1,y1). mask selects the texels that this pass decodes.
  typedef struct packed {
    logic [7:0]                             tag;
    logic             last;
    logic             empty;
    logic [1:0]       pixel_enable;
    logic [7:0]       frac_u0;
    logic [7:0]       frac_v0;
    logic [7:0]       frac_u1;
    logic [7:0]       frac_v1;
    logic [7:0]       mask;
    logic [7:0][1:0]  subblock;
    logic [7:0][3:0]  texel;
  } pass_info_t;

  // --------------------------------------------------------------------------
  // Block pass, address generation to metadata cache
  // --------------------------------------------------------------------------

  typedef struct packed {
    pass_info_t  info;
    logic [33:0] line_addr;
    logic [7:0]  line_block;
    logic [31:0] block_addr;
  } block_pass_t;

  // --------------------------------------------------------------------------
  // Sector pass, metadata cache to sector tags
  // --------------------------------------------------------------------------

  typedef struct packed {
    pass_info_t  info;
    logic [1:0]  code;
    logic [1:0]  sector;
    logic [33:0] sector_addr;
  } sector_pass_t;

  // --------------------------------------------------------------------------
  // Pending pass, sector tags to decoder, 112 bits
  // --------------------------------------------------------------------------

  typedef struct packed {
    pass_info_t  info;
    logic [1:0]  code;
    logic [1:0]  sector;
    logic [7:0]  row;
  } pending_pass_t;

  // --------------------------------------------------------------------------
  // Decoded request, decoder to filter
  // --------------------------------------------------------------------------

  // Multiples of the horizontal weights fu and 256 - fu of one pixel
  typedef struct packed {
    logic [9:0] triple;
    logic [8:0] complement;
    logic [9:0] complement_triple;
  } weight_multiples_t;

  // One pixel per decoder cycle at four lanes, both pixels at eight.
  // last_pixel marks the input that completes the request.
  localparam int FILTER_PIXELS = DECODE_LANES / 4;

  typedef struct packed {
    logic [7:0]                             tag;
    logic                                   last_pixel;
    logic [FILTER_PIXELS-1:0]               pixel_enable;
    logic [FILTER_PIXELS-1:0][7:0]          frac_u;
    logic [FILTER_PIXELS-1:0][7:0]          frac_v;
    weight_multiples_t [FILTER_PIXELS-1:0]  multiples_u;
    logic [4*FILTER_PIXELS-1:0][31:0]       texels;
  } filter_input_t;

endpackage
