// ============================================================================
// vtex_result_queue.sv    Result queue in front of the result port
// ============================================================================

module vtex_result_queue
  import vtex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [71:0] in_data,

  output logic        sh_rsp_valid,
  input  logic        sh_rsp_ready,
  output logic [71:0] sh_rsp_data,
  output logic        dequeue
);

  // The head register drives the port, and the ring behind it holds the rest
  localparam int                       RING_DEPTH    = RESULT_DEPTH - 1;
  localparam int                       POINTER_WIDTH = $clog2(RING_DEPTH);
  localparam int                       COUNT_WIDTH   = $clog2(RING_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST  = POINTER_WIDTH'(RING_DEPTH - 1);

  // --------------------------------------------------------------------------
  // Head and ring control
  // --------------------------------------------------------------------------

  logic                     head_valid;
  logic                     head_free;
  logic                     head_from_ring;
  logic                     head_from_input;
  logic                     ring_empty;
  logic                     ring_push;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;

  // The registered reset lags the pin by a cycle, so the port valid is
  // masked with it to close the port in the first cycle of a reset.
  assign sh_rsp_valid = head_valid & rst_n;
  assign dequeue      = sh_rsp_valid & sh_rsp_ready;

  assign ring_empty      = (ring_count == '0);
  assign head_free       = !head_valid | dequeue;
  assign head_from_ring  = head_free & !ring_empty;
  assign head_from_input = head_free & ring_empty & in_valid;
  assign ring_push       = in_valid & !head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      ring_count    <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (head_free) begin
        head_valid <= !ring_empty | in_valid;
      end

      if (ring_push & !head_from_ring) begin
        ring_count <= ring_count + 1'b1;
      end else if (head_from_ring & !ring_push) begin
        ring_count <= ring_count - 1'b1;
      end

      if (head_from_ring) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end

      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  logic [RING_DEPTH-1:0][71:0] ring_data;

  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [71:0] entry_data;

    vtex_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_push & (write_pointer == POINTER_WIDTH'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign ring_data[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  logic head_clk;

  vtex_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_ring | head_from_input | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    sh_rsp_data <= ring_empty ? in_data : ring_data[read_pointer];
  end

endmodule
