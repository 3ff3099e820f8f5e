// ============================================================================
// velella_tex.sv    Texture unit top level
// ============================================================================

module velella_tex
  import vtex_pkg::*;
#(
  parameter int DECODE_LANES = vtex_pkg::DECODE_LANES
) (
  input  logic          clk,
  input  logic          ctrl_clk,
  input  logic          rst_n,
  input  logic          ctrl_rst_n,

  // Shader core
  input  logic          sh_req_valid,
  output logic          sh_req_ready,
  input  logic [111:0]  sh_req_data,
  output logic          sh_rsp_valid,
  input  logic          sh_rsp_ready,
  output logic [71:0]   sh_rsp_data,

  // L2
  output logic          l2_rd_valid,
  input  logic          l2_rd_ready,
  output logic [39:0]   l2_rd_addr,
  output logic [7:0]    l2_rd_id,
  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [255:0]  l2_fill_data,
  input  logic [7:0]    l2_fill_id,

  // AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Reset input registers
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ctrl_core_rst_n;
  logic addr_gen_rst_n;
  logic meta_rst_n;
  logic tags_rst_n;
  logic tags_use_rst_n;
  logic tags_miss_rst_n;
  logic fifo_rst_n;
  logic l2_rst_n;
  logic decoder_rst_n;
  logic filter_rst_n;
  logic queue_rst_n;

  // The registered core reset is copied for each unit and for the sector
  // tags' use and miss clock gates, so that each copy drives a local tree.
  // The keep attribute sits on the block, since on the variables alone it
  // did not stop Yosys from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    core_rst_n      <= rst_n;
    addr_gen_rst_n  <= rst_n;
    meta_rst_n      <= rst_n;
    tags_rst_n      <= rst_n;
    tags_use_rst_n  <= rst_n;
    tags_miss_rst_n <= rst_n;
    fifo_rst_n      <= rst_n;
    l2_rst_n        <= rst_n;
    decoder_rst_n   <= rst_n;
    filter_rst_n    <= rst_n;
    queue_rst_n     <= rst_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_core_rst_n <= ctrl_rst_n;
  end

  // Chains are stitched after placement; until then the outputs are tied.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register file, control domain
  // --------------------------------------------------------------------------

  descriptor_t [7:0] descriptors;
  logic              invalidate_request;
  logic              invalidate_done;
  logic              disabled_flag;
  logic              disabled_ack;

  vtex_regfile u_regfile (
    .ctrl_clk           (ctrl_clk),
    .rst_n              (ctrl_core_rst_n),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .descriptors        (descriptors),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done),
    .disabled_flag      (disabled_flag),
    .disabled_ack       (disabled_ack)
  );

  // --------------------------------------------------------------------------
  // Core control: invalidate sequence and held events
  // --------------------------------------------------------------------------

  logic accept_enable;
  logic invalidate_clear;
  logic disabled_event;
  logic pipeline_idle;
  logic addr_gen_idle;
  logic meta_idle;
  logic tags_idle;
  logic fifo_idle;
  logic decode_idle;
  logic l2_idle;

  assign pipeline_idle = addr_gen_idle & meta_idle & tags_idle & fifo_idle & decode_idle & l2_idle;

  vtex_core_ctrl u_core_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ctrl_rst_n         (ctrl_core_rst_n),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done),
    .pipeline_idle      (pipeline_idle),
    .invalidate_clear   (invalidate_clear),
    .accept_enable      (accept_enable),
    .disabled_event     (disabled_event),
    .disabled_flag      (disabled_flag),
    .disabled_ack       (disabled_ack)
  );

  // --------------------------------------------------------------------------
  // Address generation, cycles 0 to 2
  // --------------------------------------------------------------------------

  logic        block_valid;
  logic        block_ready;
  block_pass_t block_pass;

  vtex_addr_gen #(
    .DECODE_LANES (DECODE_LANES)
  ) u_addr_gen (
    .clk            (clk),
    .rst_n          (addr_gen_rst_n),
    .scan_en        (scan_en),
    .req_valid      (sh_req_valid),
    .req_ready      (sh_req_ready),
    .req_data       (sh_req_data),
    .accept_enable  (accept_enable),
    .descriptors    (descriptors),
    .disabled_event (disabled_event),
    .out_valid      (block_valid),
    .out_ready      (block_ready),
    .out_pass       (block_pass),
    .idle           (addr_gen_idle)
  );

  // --------------------------------------------------------------------------
  // Metadata cache, cycles 3 and 4
  // --------------------------------------------------------------------------

  logic         sector_valid;
  logic         sector_load;
  sector_pass_t sector_pass;
  logic         meta_read_valid;
  logic         meta_read_ready;
  logic [3:0]   meta_read_line;
  logic [33:0]  meta_read_addr;
  logic         meta_write_en;
  logic [5:0]   meta_write_row;
  logic [127:0] meta_write_data;
  logic         meta_fill_done;
  logic [3:0]   meta_fill_line;

  vtex_meta_cache u_meta_cache (
    .clk              (clk),
    .rst_n            (meta_rst_n),
    .scan_en          (scan_en),
    .invalidate_clear (invalidate_clear),
    .in_valid         (block_valid),
    .in_ready         (block_ready),
    .in_pass          (block_pass),
    .out_valid        (sector_valid),
    .out_load         (sector_load),
    .out_pass         (sector_pass),
    .read_valid       (meta_read_valid),
    .read_ready       (meta_read_ready),
    .read_line        (meta_read_line),
    .read_addr        (meta_read_addr),
    .write_en         (meta_write_en),
    .write_row        (meta_write_row),
    .write_data       (meta_write_data),
    .fill_done        (meta_fill_done),
    .fill_line        (meta_fill_line),
    .idle             (meta_idle)
  );

  // --------------------------------------------------------------------------
  // Sector tags, cycle 5
  // --------------------------------------------------------------------------

  logic          tags_out_valid;
  logic          tags_stage_valid;
  pending_pass_t tags_out_pass;
  logic          tags_out_line_valid;
  logic          fifo_space;
  logic [7:0]    write_seq;
  logic [7:0]    retire_seq;
  logic [7:0]    head_row;
  logic          head_line_valid;
  logic          data_read_valid;
  logic          data_read_ready;
  logic [6:0]    data_read_id;
  logic [33:0]   data_read_addr;
  logic [15:0]   fill_select_high;
  logic [7:0]    fill_select_low;
  logic [7:0]    fill_row;
  logic          sector_fill_done;

  vtex_sector_tags u_sector_tags (
    .clk              (clk),
    .rst_n            (tags_rst_n),
    .use_rst_n        (tags_use_rst_n),
    .miss_rst_n       (tags_miss_rst_n),
    .scan_en          (scan_en),
    .invalidate_clear (invalidate_clear),
    .in_valid         (sector_valid),
    .in_load          (sector_load),
    .in_pass          (sector_pass),
    .out_valid        (tags_out_valid),
    .out_stage_valid  (tags_stage_valid),
    .out_pass         (tags_out_pass),
    .out_line_valid   (tags_out_line_valid),
    .fifo_space       (fifo_space),
    .write_seq        (write_seq),
    .retire_seq       (retire_seq),
    .head_row         (head_row),
    .head_line_valid  (head_line_valid),
    .read_valid       (data_read_valid),
    .read_ready       (data_read_ready),
    .read_id          (data_read_id),
    .read_addr        (data_read_addr),
    .fill_select_high (fill_select_high),
    .fill_select_low  (fill_select_low),
    .fill_row         (fill_row),
    .fill_done        (sector_fill_done),
    .idle             (tags_idle)
  );

  // --------------------------------------------------------------------------
  // Pending FIFO and bank read issue, cycle 6
  // --------------------------------------------------------------------------

  logic          bank_read_en;
  logic [7:0]    bank_read_row;
  logic          head_wants_read;
  logic          bank_fill_write;
  logic          decode_valid;
  pending_pass_t decode_pass;
  logic          result_dequeue;

  vtex_pending_fifo #(
    .DECODE_LANES (DECODE_LANES)
  ) u_pending_fifo (
    .clk             (clk),
    .rst_n           (fifo_rst_n),
    .scan_en         (scan_en),
    .in_valid        (tags_out_valid),
    .in_stage_valid  (tags_stage_valid),
    .in_pass         (tags_out_pass),
    .in_line_valid   (tags_out_line_valid),
    .space           (fifo_space),
    .write_seq       (write_seq),
    .retire_seq      (retire_seq),
    .head_row        (head_row),
    .head_line_valid (head_line_valid),
    .head_wants_read (head_wants_read),
    .bank_fill_write (bank_fill_write),
    .bank_read_en    (bank_read_en),
    .bank_read_row   (bank_read_row),
    .result_dequeue  (result_dequeue),
    .out_valid       (decode_valid),
    .out_pass        (decode_pass),
    .idle            (fifo_idle)
  );

  // --------------------------------------------------------------------------
  // L2 port: reads, fills and outstanding count
  // --------------------------------------------------------------------------

  logic [3:0]   bank_write_en;
  logic [7:0]   bank_write_row;
  logic [255:0] bank_write_data;

  vtex_l2_port u_l2_port (
    .clk              (clk),
    .rst_n            (l2_rst_n),
    .power_on_n       (core_rst_n | ctrl_core_rst_n),
    .scan_en          (scan_en),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_ready      (l2_rd_ready),
    .l2_rd_addr       (l2_rd_addr),
    .l2_rd_id         (l2_rd_id),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_id       (l2_fill_id),
    .meta_read_valid  (meta_read_valid),
    .meta_read_ready  (meta_read_ready),
    .meta_read_line   (meta_read_line),
    .meta_read_addr   (meta_read_addr),
    .data_read_valid  (data_read_valid),
    .data_read_ready  (data_read_ready),
    .data_read_id     (data_read_id),
    .data_read_addr   (data_read_addr),
    .meta_write_en    (meta_write_en),
    .meta_write_row   (meta_write_row),
    .meta_write_data  (meta_write_data),
    .meta_fill_done   (meta_fill_done),
    .meta_fill_line   (meta_fill_line),
    .fill_select_high (fill_select_high),
    .fill_select_low  (fill_select_low),
    .fill_row         (fill_row),
    .sector_fill_done (sector_fill_done),
    .head_wants_read  (head_wants_read),
    .bank_fill_write  (bank_fill_write),
    .bank_write_en    (bank_write_en),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .idle             (l2_idle)
  );

  // --------------------------------------------------------------------------
  // Data banks, one sector row across all four
  // --------------------------------------------------------------------------

  logic [3:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_ce;
    logic [7:0] bank_addr;

    assign bank_ce   = bank_write_en[bank] | bank_read_en;
    assign bank_addr = bank_write_en[bank] ? bank_write_row : bank_read_row;

    vtex_bank_ram u_ram (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (bank_write_en[bank]),
      .addr       (bank_addr),
      .write_data (bank_write_data[(bank % 2) * 128 +: 128]),
      .read_data  (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Residual decoder, cycles 7 to 11
  // --------------------------------------------------------------------------

  logic          filter_valid;
  filter_input_t filter_input;

  vtex_decoder #(
    .DECODE_LANES (DECODE_LANES)
  ) u_decoder (
    .clk         (clk),
    .rst_n       (decoder_rst_n),
    .scan_en     (scan_en),
    .in_valid    (decode_valid),
    .in_pass     (decode_pass),
    .sector_data (bank_read_data),
    .out_valid   (filter_valid),
    .out_request (filter_input),
    .idle        (decode_idle)
  );

  // --------------------------------------------------------------------------
  // Bilinear filter, cycles 12 and 13
  // --------------------------------------------------------------------------

  logic        result_valid;
  logic [71:0] result_data;

  vtex_filter u_filter (
    .clk          (clk),
    .rst_n        (filter_rst_n),
    .scan_en      (scan_en),
    .in_valid     (filter_valid),
    .in_request   (filter_input),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // --------------------------------------------------------------------------
  // Result queue, cycle 14
  // --------------------------------------------------------------------------

  vtex_result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (queue_rst_n),
    .scan_en      (scan_en),
    .in_valid     (result_valid),
    .in_data      (result_data),
    .sh_rsp_valid (sh_rsp_valid),
    .sh_rsp_ready (sh_rsp_ready),
    .sh_rsp_data  (sh_rsp_data),
    .dequeue      (result_dequeue)
  );

endmodule
