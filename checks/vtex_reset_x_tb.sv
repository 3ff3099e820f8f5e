// ============================================================================
// vtex_reset_x_tb.sv    Four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module vtex_reset_x_tb;

  localparam real PERIOD_NS  = 0.909;
  localparam int  HELD       = 4;
  localparam int  RUN_CYCLES = 200;
  localparam int  SHOWN      = 20;

  logic          clk;
  logic          ctrl_clk;
  logic          rst_n;
  logic          ctrl_rst_n;

  logic          sh_req_valid;
  logic          sh_req_ready;
  logic [111:0]  sh_req_data;
  logic          sh_rsp_valid;
  logic          sh_rsp_ready;
  logic [71:0]   sh_rsp_data;

  logic          l2_rd_valid;
  logic          l2_rd_ready;
  logic [39:0]   l2_rd_addr;
  logic [7:0]    l2_rd_id;
  logic          l2_fill_valid;
  logic          l2_fill_ready;
  logic [255:0]  l2_fill_data;
  logic [7:0]    l2_fill_id;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [7:0]    axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [7:0]    axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  velella_tex dut (
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .sh_req_valid  (sh_req_valid),
    .sh_req_ready  (sh_req_ready),
    .sh_req_data   (sh_req_data),
    .sh_rsp_valid  (sh_rsp_valid),
    .sh_rsp_ready  (sh_rsp_ready),
    .sh_rsp_data   (sh_rsp_data),
    .l2_rd_valid   (l2_rd_valid),
    .l2_rd_ready   (l2_rd_ready),
    .l2_rd_addr    (l2_rd_addr),
    .l2_rd_id      (l2_rd_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_id    (l2_fill_id),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one step, so ctrl_clk rises with every second
  // rising edge of clk and no crossing sees a delta-cycle race.
  initial begin
    clk      = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // ==========================================================================
  // Judging
  // ==========================================================================

  localparam int PORTS = 11;

  int errors = 0;
  int findings [PORTS];

  initial
    for (int port = 0; port < PORTS; port++)
      findings[port] = 0;

  // Only the first finding of each port is printed
  task automatic judge(input int port, input string name, input logic [1:0] value, input bit held, input bit closed,
                       input int cycle);
    string what;
    string window;
    what   = "";
    window = "held";
    if (!held)
      window = "run";
    if (^value === 1'bx)
      what = $sformatf("unknown (%b)", value);
    else if (held && closed && value !== 2'b00)
      what = $sformatf("high while the reset holds its port (%b)", value);
    if (what != "") begin
      errors++;
      if (findings[port] == 0)
        $display("RESET_X %s %s from %s cycle %0d", name, what, window, cycle);
      findings[port]++;
    end
  endtask

  task automatic judge_outputs(input bit held, input int cycle);
    judge(0,  "sh_req_ready",  {1'b0, sh_req_ready},  held, 1'b1, cycle);
    judge(1,  "sh_rsp_valid",  {1'b0, sh_rsp_valid},  held, 1'b1, cycle);
    judge(2,  "l2_rd_valid",   {1'b0, l2_rd_valid},   held, 1'b1, cycle);
    judge(3,  "l2_fill_ready", {1'b0, l2_fill_ready}, held, 1'b1, cycle);
    judge(4,  "axi_awready",   {1'b0, axi_awready},   held, 1'b1, cycle);
    judge(5,  "axi_wready",    {1'b0, axi_wready},    held, 1'b1, cycle);
    judge(6,  "axi_bvalid",    {1'b0, axi_bvalid},    held, 1'b1, cycle);
    judge(7,  "axi_bresp",     axi_bresp,             held, 1'b0, cycle);
    judge(8,  "axi_arready",   {1'b0, axi_arready},   held, 1'b1, cycle);
    judge(9,  "axi_rvalid",    {1'b0, axi_rvalid},    held, 1'b1, cycle);
    judge(10, "axi_rresp",     axi_rresp,             held, 1'b0, cycle);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change at the falling edge of clk. Before the resets every input
  // but scan_en and scan_in is unknown, and data inputs stay unknown.
  initial begin
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'bx;
    ctrl_rst_n    = 1'bx;
    sh_req_valid  = 1'bx;
    sh_req_data   = 'x;
    sh_rsp_ready  = 1'bx;
    l2_rd_ready   = 1'bx;
    l2_fill_valid = 1'bx;
    l2_fill_data  = 'x;
    l2_fill_id    = 'x;
    axi_awvalid   = 1'bx;
    axi_awaddr    = 'x;
    axi_wvalid    = 1'bx;
    axi_wdata     = 'x;
    axi_wstrb     = 'x;
    axi_bready    = 1'bx;
    axi_arvalid   = 1'bx;
    axi_araddr    = 'x;
    axi_rready    = 1'bx;

    repeat (5) @(negedge clk);

    // Both pins low for two ctrl_clk cycles from the next ctrl_clk edge,
    // with every neighbour idle. Ready inputs stay low as well, so that no
    // handshake clears a flop that the reset missed.
    while (ctrl_clk)
      @(negedge clk);
    rst_n         = 1'b0;
    ctrl_rst_n    = 1'b0;
    sh_req_valid  = 1'b0;
    sh_rsp_ready  = 1'b0;
    l2_rd_ready   = 1'b0;
    l2_fill_valid = 1'b0;
    axi_awvalid   = 1'b0;
    axi_wvalid    = 1'b0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_rready    = 1'b0;

    // Each pin is registered once, so the logic is held in the cycles that
    // follow the pin by one edge
    for (int cycle = 1; cycle <= HELD; cycle++) begin
      @(negedge clk);
      judge_outputs(1'b1, cycle);
    end
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      judge_outputs(1'b0, cycle);
    end

    if (errors == 0)
      $display("RESET_X PASS %0d control outputs closed while held and known for %0d cycles after release",
               PORTS, RUN_CYCLES);
    else
      $display("RESET_X FAIL %0d findings in %0d cycles", errors, HELD + RUN_CYCLES);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RUN_CYCLES + 100));
    $display("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
