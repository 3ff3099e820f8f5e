// ============================================================================
// vtex_regfile.sv    AXI4-Lite register file, eight surface descriptors
// ============================================================================

module vtex_regfile
  import vtex_pkg::*;
(
  input  logic              ctrl_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4-Lite
  input  logic              axi_awvalid,
  output logic              axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]        axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]        axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // Core
  output descriptor_t [7:0] descriptors,
  output logic              invalidate_request,
  input  logic              invalidate_done,
  input  logic              disabled_flag,
  output logic              disabled_ack
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [1:0] WORD_DATA       = 2'd0;
  localparam logic [1:0] WORD_META       = 2'd1;
  localparam logic [1:0] WORD_SIZE       = 2'd2;
  localparam logic [1:0] WORD_CTRL       = 2'd3;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h80;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h84;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Ready rises one cycle after both address and data are seen, so that the
  // address and data handshakes always complete together.
  logic write_ready;
  logic write_response;
  logic write_take;

  assign write_take = write_ready & axi_awvalid & axi_wvalid;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= !write_ready & !write_response & axi_awvalid & axi_wvalid;
      if (write_take) begin
        write_response <= 1'b1;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready & rst_n;
  assign axi_wready  = write_ready & rst_n;
  assign axi_bvalid  = write_response & rst_n;
  assign axi_bresp   = 2'b00;

  // Write decode
  logic [31:0] write_mask;
  logic [7:0]  write_address;
  logic        write_descriptor;
  logic [2:0]  write_index;
  logic [1:0]  write_word;
  logic        write_control;
  logic        write_status;

  assign write_mask       = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  assign write_address    = {axi_awaddr[7:2], 2'b00};
  assign write_descriptor = write_take & !axi_awaddr[7];
  assign write_index      = axi_awaddr[6:4];
  assign write_word       = axi_awaddr[3:2];
  assign write_control    = write_take & (write_address == ADDRESS_CONTROL) & axi_wstrb[0];
  assign write_status     = write_take & (write_address == ADDRESS_STATUS) & axi_wstrb[0];

  // The reset writes zero through the strobe path of every shadow word,
  // which shares one gate per bit instead of a reset gate at every flop.
  logic [31:0] shadow_value;
  logic [31:0] shadow_mask;

  assign shadow_value = axi_wdata & {32{rst_n}};
  assign shadow_mask  = write_mask | {32{!rst_n}};

  // --------------------------------------------------------------------------
  // Shadow and active descriptors
  // --------------------------------------------------------------------------

  logic [7:0][31:0] shadow_data;
  logic [7:0][31:0] shadow_meta;
  logic [7:0][13:0] shadow_width_m1;
  logic [7:0][13:0] shadow_height_m1;
  logic [7:0][3:0]  shadow_pitch_shift;
  logic [7:0]       shadow_enable;

  for (genvar n = 0; n < 8; n++) begin : g_descriptor
    logic        write_this;
    logic        load_data;
    logic        load_meta;
    logic        load_size;
    logic        commit;
    logic [31:0] data_q;
    logic [31:0] meta_q;
    logic [13:0] width_m1_q;
    logic [13:0] height_m1_q;
    logic [3:0]  pitch_shift_q;
    logic        enable_q;
    logic [3:0]  pitch_shift_next;
    logic        enable_next;
    descriptor_t active;
    logic        data_clk;
    logic        meta_clk;
    logic        size_clk;
    logic        active_clk;

    assign write_this = write_descriptor & (write_index == 3'(n));
    assign load_data  = write_this & (write_word == WORD_DATA);
    assign load_meta  = write_this & (write_word == WORD_META);
    assign load_size  = write_this & (write_word == WORD_SIZE);
    assign commit     = write_this & (write_word == WORD_CTRL);

    // Data base
    vtex_clock_gate u_data_gate (
      .clk         (ctrl_clk),
      .enable      (load_data | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= (shadow_value & shadow_mask) | (data_q & ~shadow_mask);
    end

    // Metadata base
    vtex_clock_gate u_meta_gate (
      .clk         (ctrl_clk),
      .enable      (load_meta | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_q <= (shadow_value & shadow_mask) | (meta_q & ~shadow_mask);
    end

    // Size
    vtex_clock_gate u_size_gate (
      .clk         (ctrl_clk),
      .enable      (load_size | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    always_ff @(posedge size_clk) begin
      width_m1_q  <= (shadow_value[13:0] & shadow_mask[13:0]) | (width_m1_q & ~shadow_mask[13:0]);
      height_m1_q <= (shadow_value[29:16] & shadow_mask[29:16]) | (height_m1_q & ~shadow_mask[29:16]);
    end

    // Control word, five flops on the ungated clock
    assign pitch_shift_next = axi_wstrb[0] ? axi_wdata[3:0] : pitch_shift_q;
    assign enable_next      = axi_wstrb[3] ? axi_wdata[31] : enable_q;

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        pitch_shift_q <= '0;
        enable_q      <= 1'b0;
      end else if (commit) begin
        pitch_shift_q <= pitch_shift_next;
        enable_q      <= enable_next;
      end
    end

    // Commit of all four words, the control word as just written. In reset
    // the enable and pitch clear at once, and the other fields copy the
    // shadows, which are zero from the second reset cycle on.
    vtex_clock_gate u_active_gate (
      .clk         (ctrl_clk),
      .enable      (commit | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active.data_base   <= data_q;
      active.meta_base   <= meta_q;
      active.width_m1    <= width_m1_q;
      active.height_m1   <= height_m1_q;
      active.pitch_shift <= pitch_shift_next & {4{rst_n}};
      active.enable      <= enable_next & rst_n;
    end

    assign descriptors[n]        = active;
    assign shadow_data[n]        = data_q;
    assign shadow_meta[n]        = meta_q;
    assign shadow_width_m1[n]    = width_m1_q;
    assign shadow_height_m1[n]   = height_m1_q;
    assign shadow_pitch_shift[n] = pitch_shift_q;
    assign shadow_enable[n]      = enable_q;
  end

  // --------------------------------------------------------------------------
  // Invalidate request, four-phase handshake with the core
  // --------------------------------------------------------------------------

  // CONTROL.invalidate stays set until the core has dropped its done again,
  // so a new write can never meet the tail of the previous handshake.
  logic invalidate_busy;
  logic invalidate_seen;

  assign invalidate_seen = invalidate_request & invalidate_done;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      invalidate_request <= 1'b0;
      invalidate_busy    <= 1'b0;
    end else begin
      if (write_control & axi_wdata[0] & !invalidate_busy) begin
        invalidate_request <= 1'b1;
        invalidate_busy    <= 1'b1;
      end else if (invalidate_seen) begin
        invalidate_request <= 1'b0;
      end else if (!invalidate_request & !invalidate_done) begin
        invalidate_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Disabled-descriptor acknowledge and status
  // --------------------------------------------------------------------------

  logic disabled_seen;
  logic status_invalidate_done;
  logic status_disabled_read;

  assign disabled_seen = disabled_flag & !disabled_ack;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      disabled_ack <= 1'b0;
    end else begin
      disabled_ack <= disabled_flag;
    end
  end

  // A new event wins over a clear in the same cycle
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      status_invalidate_done <= 1'b0;
      status_disabled_read   <= 1'b0;
    end else begin
      if (invalidate_seen) begin
        status_invalidate_done <= 1'b1;
      end else if (write_status & axi_wdata[0]) begin
        status_invalidate_done <= 1'b0;
      end
      if (disabled_seen) begin
        status_disabled_read <= 1'b1;
      end else if (write_status & axi_wdata[1]) begin
        status_disabled_read <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic read_response;
  logic read_take;

  assign axi_arready = rst_n & !read_response;
  assign read_take   = axi_arvalid & axi_arready;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      read_response <= 1'b0;
    end else if (read_take) begin
      read_response <= 1'b1;
    end else if (axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign axi_rvalid = read_response & rst_n;
  assign axi_rresp  = 2'b00;

  // Read select, shadows only
  logic [2:0]  read_index;
  logic [7:0]  read_address;
  logic [31:0] read_word;

  assign read_index   = axi_araddr[6:4];
  assign read_address = {axi_araddr[7:2], 2'b00};

  always_comb begin
    read_word = '0;
    if (!axi_araddr[7]) begin
      case (axi_araddr[3:2])
        WORD_DATA: read_word = shadow_data[read_index];
        WORD_META: read_word = shadow_meta[read_index];
        WORD_SIZE: read_word = {2'b00, shadow_height_m1[read_index], 2'b00, shadow_width_m1[read_index]};
        default:   read_word = {shadow_enable[read_index], 27'd0, shadow_pitch_shift[read_index]};
      endcase
    end else if (read_address == ADDRESS_CONTROL) begin
      read_word = {31'd0, invalidate_busy};
    end else if (read_address == ADDRESS_STATUS) begin
      read_word = {30'd0, status_disabled_read, status_invalidate_done};
    end
  end

  // Read data register
  logic read_clk;

  vtex_clock_gate u_read_gate (
    .clk         (ctrl_clk),
    .enable      (read_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_word;
    end
  end

endmodule
