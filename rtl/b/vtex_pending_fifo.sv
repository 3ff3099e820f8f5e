// ============================================================================
// vtex_pending_fifo.sv    Pending pass FIFO and bank read issue
// ============================================================================

module vtex_pending_fifo
  import vtex_pkg::*;
#(
  // The parameter overrides the package default on purpose.
  // verilator lint_off VARHIDDEN
  parameter int DECODE_LANES = vtex_pkg::DECODE_LANES
  // verilator lint_on VARHIDDEN
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Passes from the sector tags
  input  logic           in_valid,
  input  logic           in_stage_valid,
  input  pending_pass_t  in_pass,
  input  logic           in_line_valid,
  output logic           space,
  output logic [7:0]     write_seq,
  output logic [7:0]     retire_seq,
  output logic [7:0]     head_row,
  input  logic           head_line_valid,

  // Bank read issue
  output logic           head_wants_read,
  input  logic           bank_fill_write,
  output logic           bank_read_en,
  output logic [7:0]     bank_read_row,
  input  logic           result_dequeue,

  // Decoder
  output logic           out_valid,
  output pending_pass_t  out_pass,

  output logic           idle
);

  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam bit ALTERNATE   = DECODE_LANES == 4;

  // --------------------------------------------------------------------------
  // Sequence numbers and space
  // --------------------------------------------------------------------------

  // Slots from retire_seq to write_seq are taken. read_seq is the next slot
  // to fetch from the RAM; slots before it are in the head register, in the
  // RAM's read data, or issued.
  logic [7:0] read_seq;
  logic [7:0] occupancy;
  logic       unread;

  assign occupancy = write_seq - retire_seq;
  assign unread    = read_seq != write_seq;

  // --------------------------------------------------------------------------
  // Head issue
  // --------------------------------------------------------------------------

  logic                    head_valid;
  pending_pass_t           head_pass;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_ready;
  logic                    lane_ready;
  logic                    read_armed;
  logic                    empty_armed;
  logic                    issue;

  assign credit_ready = !head_pass.info.last | (credits != '0);
  assign lane_ready   = !ALTERNATE | !out_valid;

  // The line state comes with the pass, or from the lookup of the previous
  // cycle when that was for the same row, so issue depends on flops only.
  // The lookup counts only for a valid head that makes a cache access. Such
  // a head refers to its row, so the row cannot be reallocated at that edge.
  // An empty pass holds no reference, and the row left in an empty head
  // register, or given to an empty pass, may be the victim of the pass being
  // written, whose sector is not yet in the banks.
  logic       head_known_valid;
  logic       looked_valid;
  logic [7:0] looked_row;
  logic       line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_valid <= 1'b0;
    end else begin
      looked_valid <= head_valid & !head_pass.info.empty & head_line_valid;
    end
  end

  always_ff @(posedge clk) begin
    looked_row <= head_pass.row;
  end

  assign line_ready  = head_pass.info.empty | head_known_valid | (looked_valid & (looked_row == head_pass.row));
  assign read_armed  = head_valid & !head_pass.info.empty & credit_ready & lane_ready & line_ready;
  assign empty_armed = head_valid & head_pass.info.empty & credit_ready & lane_ready;

  assign head_wants_read = read_armed;
  assign bank_read_en    = read_armed & !bank_fill_write;
  assign issue           = empty_armed | bank_read_en;

  assign head_row      = head_pass.row;
  assign bank_read_row = head_pass.row;

  // --------------------------------------------------------------------------
  // RAM and head refill
  // --------------------------------------------------------------------------

  // Every pass is written to its slot. It goes straight to the head register
  // when nothing older waits in the RAM or in the RAM's read data; otherwise
  // the head is refilled from the read data, which the RAM holds between
  // reads.
  logic           prefetch_valid;
  logic           head_free;
  logic           bypass_armed;
  logic           bypass;
  logic           head_load;
  logic           ram_read_en;
  logic [127:0]   ram_read_data;
  logic [14:0]    ram_unused;
  pending_pass_t  ram_pass;

  assign head_free    = !head_valid | issue;
  assign bypass_armed = head_free & !prefetch_valid & !unread;
  assign bypass       = in_valid & bypass_armed;
  assign head_load    = (head_free & prefetch_valid) | bypass;
  assign ram_read_en  = unread & (!prefetch_valid | head_free);

  vtex_fifo_ram u_fifo_ram (
    .clk        (clk),
    .read_en    (ram_read_en),
    .read_addr  (read_seq[6:0]),
    .read_data  (ram_read_data),
    .write_en   (in_valid),
    .write_addr (write_seq[6:0]),
    .write_data ({15'b0, in_line_valid, in_pass})
  );

  logic ram_line_valid;

  assign {ram_unused, ram_line_valid, ram_pass} = ram_read_data;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic credit_take;
  logic space_next;

  assign space_next = (occupancy < 8'(FIFO_SLOTS - 1))
                    | ((occupancy == 8'(FIFO_SLOTS - 1)) & (out_valid | !in_valid))
                    | ((occupancy == 8'(FIFO_SLOTS)) & out_valid);

  assign credit_take = issue & head_pass.info.last;

  // space is registered from next cycle's occupancy. The late in_valid only
  // matters with 127 slots taken, so it enters the last gate. Four lanes
  // issue one pass every two cycles, so space also falls for the cycle after
  // each write, and the tags then hold their next pass for a cycle. Passes
  // of several-pass hits would otherwise fill the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      prefetch_valid <= 1'b0;
      out_valid      <= 1'b0;
      space          <= 1'b1;
    end else begin
      head_valid     <= head_load | (head_valid & !issue);
      prefetch_valid <= ram_read_en | (prefetch_valid & !head_free);
      out_valid      <= issue;
      space          <= space_next & !(ALTERNATE & in_valid);
    end
  end

  // The steps are kept as cut points, so that the late enables (in_valid,
  // issue) select between a counter and its step instead of entering the
  // carry chain. A bypass happens only with read_seq equal to write_seq, so
  // read_seq then steps with in_valid. Both outcomes of in_valid are formed
  // first and in_valid selects one at the end, written as AND-OR because
  // synthesis turns a mux with the register's own value into an enable
  // ahead of the step select.
  (* keep *) logic [7:0]              write_step;
  (* keep *) logic [7:0]              read_step;
  (* keep *) logic [CREDIT_BITS-1:0]  credit_down;
  (* keep *) logic [CREDIT_BITS-1:0]  credit_up;
  (* keep *) logic [7:0]              read_next_idle;
  (* keep *) logic [7:0]              read_next_written;

  assign write_step        = write_seq + 8'd1;
  assign read_step         = read_seq + 8'd1;
  assign credit_down       = credits - 1'b1;
  assign credit_up         = credits + 1'b1;
  assign read_next_idle    = ram_read_en ? read_step : read_seq;
  assign read_next_written = (ram_read_en | bypass_armed) ? read_step : read_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seq <= '0;
      read_seq  <= '0;
    end else begin
      write_seq <= in_valid ? write_step : write_seq;
      read_seq  <= ({8{in_valid}} & read_next_written) | ({8{!in_valid}} & read_next_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq <= '0;
    end else if (out_valid) begin
      retire_seq <= retire_seq + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RESULT_DEPTH);
    end else if (credit_take & !result_dequeue) begin
      credits <= credit_down;
    end else if (!credit_take & result_dequeue) begin
      credits <= credit_up;
    end
  end

  // --------------------------------------------------------------------------
  // Head and output registers
  // --------------------------------------------------------------------------

  logic head_clk;
  logic out_clk;
  logic head_offer;

  // The gate opens for a pass that the tag stage holds, before its tag
  // compare decides in_valid. A head loaded without a pass is not valid.
  assign head_offer = (head_free & prefetch_valid) | (bypass_armed & in_stage_valid);

  vtex_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_offer | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (prefetch_valid) begin
      head_pass        <= ram_pass;
      head_known_valid <= ram_line_valid;
    end else begin
      head_pass        <= in_pass;
      head_known_valid <= in_line_valid;
    end
  end

  vtex_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (issue | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_pass <= head_pass;
  end

  assign idle = write_seq == retire_seq;

endmodule
