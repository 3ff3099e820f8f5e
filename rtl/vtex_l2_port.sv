// ============================================================================
// vtex_l2_port.sv    L2 read arbiter, fill register and writes
// ============================================================================

module vtex_l2_port
  import vtex_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          power_on_n,
  input  logic          scan_en,

  // L2
  output logic          l2_rd_valid,
  input  logic          l2_rd_ready,
  output logic [39:0]   l2_rd_addr,
  output logic [7:0]    l2_rd_id,
  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [255:0]  l2_fill_data,
  input  logic [7:0]    l2_fill_id,

  // Read requests
  input  logic          meta_read_valid,
  output logic          meta_read_ready,
  input  logic [3:0]    meta_read_line,
  input  logic [33:0]   meta_read_addr,
  input  logic          data_read_valid,
  output logic          data_read_ready,
  input  logic [6:0]    data_read_id,
  input  logic [33:0]   data_read_addr,

  // Metadata writes
  output logic          meta_write_en,
  output logic [5:0]    meta_write_row,
  output logic [127:0]  meta_write_data,
  output logic          meta_fill_done,
  output logic [3:0]    meta_fill_line,

  // Bank writes
  output logic [15:0]   fill_select_high,
  output logic [7:0]    fill_select_low,
  input  logic [7:0]    fill_row,
  output logic          sector_fill_done,
  input  logic          head_wants_read,
  output logic          bank_fill_write,
  output logic [3:0]    bank_write_en,
  output logic [7:0]    bank_write_row,
  output logic [255:0]  bank_write_data,

  output logic          idle
);

  typedef struct packed {
    logic [7:0]  id;
    logic [33:0] addr;
  } read_request_t;

  // --------------------------------------------------------------------------
  // Outstanding reads and drain after a core reset
  // --------------------------------------------------------------------------

  // The count and the beat phase survive rst_n, so that beats of reads made
  // before the reset are recognised and dropped. Only the power-on reset
  // clears them. Transfers reach the count one cycle late, which keeps the
  // late port handshakes off its adder, and idle also looks at the held
  // events.
  logic       read_sent;
  logic       fill_taken;
  logic       read_counted;
  logic       fill_counted;
  logic [7:0] outstanding;
  logic       beat_phase;
  logic       drain;

  always_ff @(posedge clk) begin
    if (!power_on_n) begin
      read_counted <= 1'b0;
      fill_counted <= 1'b0;
      outstanding  <= '0;
      beat_phase   <= 1'b0;
    end else begin
      read_counted <= read_sent;
      fill_counted <= fill_taken & beat_phase;
      beat_phase   <= beat_phase ^ fill_taken;
      case ({read_counted, fill_counted})
        2'b10:   outstanding <= outstanding + 1'b1;
        2'b01:   outstanding <= outstanding - 1'b1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b1;
    end else if ((outstanding == '0) & !read_counted) begin
      drain <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read arbitration, metadata first
  // --------------------------------------------------------------------------

  // A skid register in front of the output register keeps the ready to the
  // units on a flop, away from l2_rd_ready, which arrives late.
  logic          request_valid;
  logic          request_ready;
  logic          request_taken;
  read_request_t request;

  assign request_valid   = meta_read_valid | data_read_valid;
  assign meta_read_ready = request_ready;
  assign data_read_ready = request_ready & !meta_read_valid;
  assign request_taken   = request_valid & request_ready;

  always_comb begin
    if (meta_read_valid) begin
      request.id   = {4'b1000, meta_read_line};
      request.addr = meta_read_addr;
    end else begin
      request.id   = {1'b0, data_read_id};
      request.addr = data_read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Read skid and output registers
  // --------------------------------------------------------------------------

  logic          skid_valid;
  logic          skid_enable;
  logic          skid_clk;
  read_request_t skid_request;
  logic          out_valid;
  logic          out_free;
  logic          out_enable;
  logic          out_clk;
  read_request_t out_request;

  assign request_ready = !skid_valid;
  assign l2_rd_valid   = out_valid & !drain & rst_n;
  assign read_sent     = l2_rd_valid & l2_rd_ready;
  assign out_free      = !out_valid | read_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      skid_valid <= !out_free & (skid_valid | request_taken);
      out_valid  <= !out_free | skid_valid | request_taken;
    end
  end

  assign skid_enable = (!skid_valid & request_valid) | !rst_n;
  assign out_enable  = (out_free & (skid_valid | request_valid)) | !rst_n;

  vtex_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  vtex_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= request;
  end

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_request <= skid_request;
    end else begin
      out_request <= request;
    end
  end

  assign l2_rd_addr = {out_request.addr, 6'b0};
  assign l2_rd_id   = out_request.id;

  // --------------------------------------------------------------------------
  // Fill input register
  // --------------------------------------------------------------------------

  // A metadata beat holds the register for two cycles, one per 128-bit row.
  // A data beat waits one cycle while a bank read has priority.
  //
  // The ID is also kept decoded (bits 6:3 and 2:0, one-hot) for the miss
  // table lookup of the next cycle. These flops feed nothing else, so they
  // can sit by the miss table, and the wire from the L2 pins then falls in
  // the cycle in which the beat is taken instead of the bank write cycle.
  logic         fill_valid;
  logic         fill_meta;
  logic         fill_consume;
  logic         fill_enable;
  logic         fill_clk;
  logic         meta_half;
  logic         read_priority;
  logic [255:0] fill_data;
  logic [3:0]   fill_line;
  logic         fill_phase;
  logic         fill_drop;
  logic         fill_open;

  assign l2_fill_ready = rst_n & fill_open;
  assign fill_taken    = l2_fill_valid & l2_fill_ready;
  assign fill_consume  = fill_valid & (fill_meta ? meta_half : !read_priority);
  assign fill_enable   = l2_fill_ready | !rst_n;

  // The register is busy only in the cycle after a read lost the banks and
  // in the cycle after a metadata beat was taken (its second row), so the
  // ready is set up a cycle ahead and leaves a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid    <= 1'b0;
      meta_half     <= 1'b0;
      read_priority <= 1'b0;
      fill_open     <= 1'b1;
    end else begin
      fill_valid    <= fill_taken | (fill_valid & !fill_consume);
      meta_half     <= fill_valid & fill_meta & !meta_half;
      read_priority <= head_wants_read & bank_fill_write;
      fill_open     <= !(head_wants_read & bank_fill_write) & !(fill_taken & l2_fill_id[7]);
    end
  end

  vtex_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // Beats taken while draining are written nowhere
  always_ff @(posedge fill_clk) begin
    fill_data        <= l2_fill_data;
    fill_meta        <= l2_fill_id[7];
    fill_line        <= l2_fill_id[3:0];
    fill_phase       <= beat_phase;
    fill_drop        <= drain;
    fill_select_high <= 16'(1) << l2_fill_id[6:3];
    fill_select_low  <= 8'(1) << l2_fill_id[2:0];
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------

  assign bank_fill_write  = fill_valid & !fill_meta & !read_priority & !fill_drop;
  assign bank_write_en    = {{2{bank_fill_write & fill_phase}}, {2{bank_fill_write & !fill_phase}}};
  assign bank_write_row   = fill_row;
  assign bank_write_data  = fill_data;
  assign sector_fill_done = bank_fill_write & fill_phase;

  // --------------------------------------------------------------------------
  // Metadata writes, row {line, beat, half}
  // --------------------------------------------------------------------------

  assign meta_write_en   = fill_valid & fill_meta & !fill_drop;
  assign meta_write_row  = {fill_line, fill_phase, meta_half};
  assign meta_write_data = meta_half ? fill_data[255:128] : fill_data[127:0];
  assign meta_fill_done  = meta_write_en & fill_phase & meta_half;
  assign meta_fill_line  = fill_line;

  assign idle = (outstanding == '0) & !read_counted & !out_valid & !skid_valid & !fill_valid;

endmodule
