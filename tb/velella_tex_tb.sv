// ============================================================================
// velella_tex_tb.sv    Self-checking top-level testbench of Velella-TEX
// ============================================================================

`timescale 1ns/1ps

module velella_tex_tb;

  import vtex_tb_pkg::*;
  import vtex_pkg::DECODE_LANES;

  // ==========================================================================
  // Design ports
  // ==========================================================================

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
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [111:0] data;
    bit           measure;
    bit           has_expected;
    logic [71:0]  expected;
  } stimulus_t;

  typedef struct {
    logic [111:0] request;
    logic [71:0]  value;
    logic [71:0]  alternative;
    bit           has_alternative;
    longint       accepted;
    int           passes;
    bit           measure;
    longint       first_pass;
    bit           fill_order;
    logic [33:0]  sector;
  } expect_t;

  typedef struct {
    logic [7:0]   address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    int           id;
  } axi_command_t;

  typedef struct {
    int           desc;
    int           width;
    int           height;
    int           margin;
  } feed_t;

  string         test_name;
  string         stream_name;
  int            seed;
  real           period_ns;
  bit            clocks_on = 1'b0;
  bit            run_started = 1'b0;
  bit            run_finished = 1'b0;
  longint        cycle;
  longint        cycle_limit;
  longint        stall_limit;
  bit            judge;
  bit            core_open;
  bit            ctrl_open;
  bit            cycle_phase;
  longint        core_reset_start;
  longint        core_reset_end;
  longint        ctrl_reset_start;
  longint        ctrl_reset_end;
  longint        last_progress;
  longint        last_l2_idle;

  // Requests
  stimulus_t     send_queue[$];
  bit            request_taken;
  int            request_pct;
  int            request_phase;
  longint        request_not_before;
  int            accepted_total;
  longint        accept_log[$];
  longint        accept_idle_log[$];
  bit            accept_phase_log[$];
  int            tag_counter;
  longint        pass_total;
  feed_t         feeds[$];
  bit            feed_on;
  int            feed_pct;
  int            feed_depth;

  // Results
  expect_t       expected[$];
  int            returned_total;
  longint        head_valid_since;
  int            last_latency;
  int            last_passes;
  int            rsp_ready_pct;
  int            rsp_pattern;
  bit            rsp_hold;
  int            measured_results;
  int            measured_latency_max;
  longint        measured_first;
  longint        measured_last;
  realtime       measured_first_time;
  realtime       measured_last_time;
  longint        valid_log[$];
  int            latency_log[$];

  // Fill order in the empty-pass stream
  bit            fill_order_on;
  int            fill_order_from;
  int            fill_order_checked;
  int            stale_desc;
  expect_t       stream_entries[$];

  // Registers
  logic [31:0]   shadow[8][4];
  descriptor_t   active_desc[8];
  descriptor_t   next_desc[8];
  bit            commit_open[8];
  axi_command_t  write_commands[$];
  axi_command_t  read_commands[$];
  int            axi_next_id;
  bit            axi_ok[int];
  logic [31:0]   axi_result[int];
  bit            axi_write_busy;
  bit            axi_read_busy;
  bit            axi_traffic_on;
  bit            late_write_pending;
  longint        write_taken_cycle;

  localparam logic [31:0] WORD_MASK[4] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3FFF_3FFF, 32'h8000_000F};
  localparam int          HIT_LATENCY  = (DECODE_LANES == 8) ? 14 : 15;
  localparam int          PASS_CYCLES  = (DECODE_LANES == 8) ? 1 : 2;

  // Cycles from the bank read of a one-pass hit to its result
  localparam int          READ_TO_VALID = HIT_LATENCY - 6;

  // ==========================================================================
  // L2 model
  // ==========================================================================

  vtex_tb_l2 l2 (
    .clk           (clk),
    .judge         (judge),
    .core_open     (core_open),
    .cycle         (cycle),
    .l2_rd_valid   (l2_rd_valid),
    .l2_rd_ready   (l2_rd_ready),
    .l2_rd_addr    (l2_rd_addr),
    .l2_rd_id      (l2_rd_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_id    (l2_fill_id)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // ctrl_clk toggles at every rising edge of clk, so its rising edges fall
  // on every second clk rising edge as the chip's divider gives them.
  initial begin : clocks
    realtime low_time;
    realtime high_time;
    clk      = 1'b0;
    ctrl_clk = 1'b0;
    wait (clocks_on);
    low_time  = $floor(period_ns * 500.0) / 1000.0;
    high_time = period_ns - low_time;
    forever begin
      #(low_time);
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(high_time);
      clk      = 1'b0;
    end
  end

  // ==========================================================================
  // Initial values
  // ==========================================================================

  // Every bench variable is set here, because gate-level runs start them
  // from random values.
  function automatic void bench_init();
    reset_state();
    cycle                = 0;
    cycle_limit          = 100000;
    stall_limit          = 6000;
    judge                = 1'b0;
    core_open            = 1'b0;
    ctrl_open            = 1'b0;
    cycle_phase          = 1'b0;
    core_reset_start     = 0;
    core_reset_end       = 9;
    ctrl_reset_start     = 0;
    ctrl_reset_end       = 9;
    last_progress        = 0;
    last_l2_idle         = 0;
    request_taken        = 1'b0;
    request_pct          = 100;
    request_phase        = -1;
    request_not_before   = 0;
    accepted_total       = 0;
    tag_counter          = 0;
    pass_total           = 0;
    feed_on              = 1'b0;
    feed_pct             = 100;
    feed_depth           = 3;
    returned_total       = 0;
    head_valid_since     = -1;
    last_latency         = 0;
    last_passes          = 0;
    rsp_ready_pct        = 100;
    rsp_pattern          = 0;
    rsp_hold             = 1'b0;
    measured_results     = 0;
    measured_latency_max = 0;
    measured_first       = -1;
    measured_last        = -1;
    measured_first_time  = 0;
    measured_last_time   = 0;
    valid_log.delete();
    latency_log.delete();
    fill_order_on        = 1'b0;
    fill_order_from      = 0;
    fill_order_checked   = 0;
    stale_desc           = 0;
    stream_entries.delete();
    axi_write_busy       = 1'b0;
    axi_read_busy        = 1'b0;
    axi_next_id          = 0;
    write_commands.delete();
    read_commands.delete();
    axi_ok.delete();
    axi_result.delete();
    axi_traffic_on       = 1'b0;
    run_started          = 1'b0;
    run_finished         = 1'b0;
    late_write_pending   = 1'b0;
    write_taken_cycle    = 0;
    send_queue.delete();
    accept_log.delete();
    accept_idle_log.delete();
    accept_phase_log.delete();
    feeds.delete();
    expected.delete();
    clear_register_model();

    rst_n        = 1'b0;
    ctrl_rst_n   = 1'b0;
    sh_req_valid = 1'b0;
    sh_req_data  = '0;
    sh_rsp_ready = 1'b0;
    axi_awvalid  = 1'b0;
    axi_awaddr   = '0;
    axi_wvalid   = 1'b0;
    axi_wdata    = '0;
    axi_wstrb    = '0;
    axi_bready   = 1'b0;
    axi_arvalid  = 1'b0;
    axi_araddr   = '0;
    axi_rready   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
  endfunction

  function automatic void clear_register_model();
    for (int n = 0; n < 8; n++) begin
      for (int word = 0; word < 4; word++)
        shadow[n][word] = '0;
      active_desc[n] = '0;
      next_desc[n]   = '0;
      commit_open[n] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Falling edge: every input of the design changes here
  // ==========================================================================

  function automatic bit core_pin_low(longint at);
    return at >= core_reset_start && at < core_reset_end;
  endfunction

  function automatic bit ctrl_pin_low(longint at);
    return at >= ctrl_reset_start && at < ctrl_reset_end;
  endfunction

  function automatic int next_tag();
    tag_counter = (tag_counter + 1) & 255;
    return tag_counter;
  endfunction

  function automatic void feed_requests();
    feed_t feed;
    if (!feed_on || feeds.size() == 0 || send_queue.size() >= feed_depth)
      return;
    if ($urandom_range(99, 0) >= feed_pct)
      return;
    feed = feeds[$urandom_range(feeds.size() - 1, 0)];
    push_request(random_request(feed.desc, feed.width, feed.height, feed.margin));
  endfunction

  function automatic void drive_request();
    if (request_taken) begin
      request_taken = 1'b0;
      sh_req_valid  = 1'b0;
    end
    if (!sh_req_valid && judge && send_queue.size() > 0 && cycle >= request_not_before
        && (request_phase < 0 || cycle_phase == (request_phase == 0))
        && $urandom_range(99, 0) < request_pct) begin
      sh_req_valid = 1'b1;
      sh_req_data  = send_queue[0].data;
    end
    if (!sh_req_valid)
      sh_req_data = {$urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  function automatic void drive_result_ready();
    case (rsp_pattern)
      1:       sh_rsp_ready = cycle[0];
      2:       sh_rsp_ready = (cycle % 17) == 0;
      default: sh_rsp_ready = $urandom_range(99, 0) < rsp_ready_pct;
    endcase
    sh_rsp_ready = sh_rsp_ready && judge && !rsp_hold;
  endfunction

  always @(negedge clk) begin
    cycle_phase = ctrl_clk;
    rst_n       = !core_pin_low(cycle);
    ctrl_rst_n  = !ctrl_pin_low(cycle);
    feed_requests();
    drive_request();
    drive_result_ready();
  end

  // ==========================================================================
  // Rising edge: transfers, scoreboard and registered resets
  // ==========================================================================

  function automatic void accept_request();
    stimulus_t   stimulus;
    expect_t     entry;
    int          d;
    logic [71:0] reference;

    stimulus      = send_queue.pop_front();
    request_taken = 1'b1;
    d             = int'(stimulus.data[98:96]);

    reference             = reference_result(stimulus.data, active_desc[d]);
    entry.request         = stimulus.data;
    entry.value           = stimulus.has_expected ? stimulus.expected : reference;
    entry.has_alternative = commit_open[d];
    entry.alternative     = commit_open[d] ? reference_result(stimulus.data, next_desc[d]) : '0;
    entry.accepted        = cycle;
    entry.passes          = pass_count(stimulus.data, active_desc[d]);
    entry.measure         = stimulus.measure;
    entry.first_pass      = pass_total;
    entry.fill_order      = fill_order_on && single_sector(stimulus.data, active_desc[d], entry.sector);
    pass_total           += entry.passes;
    expected.push_back(entry);
    if (fill_order_on)
      stream_entries.push_back(entry);

    if (stimulus.has_expected && reference !== stimulus.expected)
      fail($sformatf("bench reference %h and the vector's result %h differ for request %h", reference,
                     stimulus.expected, stimulus.data));

    accepted_total++;
    last_progress = cycle;
    accept_log.push_back(cycle);
    accept_idle_log.push_back(last_l2_idle);
    accept_phase_log.push_back(cycle_phase);
  endfunction

  // The one place where results are judged
  function automatic void check_result(logic [71:0] result);
    expect_t entry;
    int      latency;

    if (expected.size() == 0) begin
      fail($sformatf("result %h at cycle %0d with no request outstanding", result, cycle));
      return;
    end
    entry   = expected.pop_front();
    latency = int'(head_valid_since - entry.accepted);

    if (result !== entry.value && !(entry.has_alternative && result === entry.alternative))
      fail($sformatf("result %0d at cycle %0d: got %h, expected %h%s; request %h accepted at cycle %0d%s",
                     returned_total, cycle, result, entry.value,
                     entry.has_alternative ? $sformatf(" or %h", entry.alternative) : "", entry.request,
                     entry.accepted, entry.fill_order ? stale_note(entry.request, result) : ""));
    else if (entry.fill_order)
      check_fill_order(entry, head_valid_since);

    valid_log.push_back(head_valid_since);
    latency_log.push_back(latency);
    last_latency  = latency;
    last_passes   = entry.passes;
    last_progress = cycle;
    returned_total++;

    if (entry.measure) begin
      if (measured_first < 0) begin
        measured_first      = cycle;
        measured_first_time = $realtime;
      end
      measured_last      = cycle;
      measured_last_time = $realtime;
      measured_results++;
      if (latency > measured_latency_max)
        measured_latency_max = latency;
    end
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      if (!ctrl_open)
        clear_register_model();

      if (sh_req_valid && sh_req_ready)
        accept_request();

      if (!core_open) begin
        expected.delete();
        head_valid_since = -1;
        pass_total       = 0;
      end
      else begin
        if (sh_rsp_valid && head_valid_since < 0)
          head_valid_since = cycle;
        if (sh_rsp_valid && sh_rsp_ready) begin
          check_result(sh_rsp_data);
          head_valid_since = -1;
        end
      end

      if (l2.idle() && !l2_rd_valid)
        last_l2_idle = cycle;
      if ((l2_rd_valid && l2_rd_ready) || (l2_fill_valid && l2_fill_ready))
        last_progress = cycle;

      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        $finish;
      end
      if (cycle - last_progress > stall_limit && (expected.size() > 0 || send_queue.size() > 0)) begin
        fail($sformatf("no transfer for %0d cycles with %0d results and %0d requests waiting", stall_limit,
                       expected.size(), send_queue.size()));
        $finish;
      end
    end
    core_open <= rst_n;
    cycle     <= cycle + 1;
  end

  always @(posedge ctrl_clk)
    ctrl_open <= ctrl_rst_n;

  // ==========================================================================
  // Port rules
  // ==========================================================================

  sh_rsp_held: assert property (@(posedge clk) disable iff (!judge)
    sh_rsp_valid && !sh_rsp_ready |=> !core_open || (sh_rsp_valid && $stable(sh_rsp_data)))
    else fail($sformatf("sh_rsp_valid fell or sh_rsp_data changed before sh_rsp_ready, cycle %0d", cycle));

  l2_rd_held: assert property (@(posedge clk) disable iff (!judge)
    l2_rd_valid && !l2_rd_ready |=> !core_open || (l2_rd_valid && $stable(l2_rd_addr) && $stable(l2_rd_id)))
    else fail($sformatf("l2_rd_valid fell or the read changed before l2_rd_ready, cycle %0d", cycle));

  core_closed: assert property (@(posedge clk) disable iff (!judge)
    !core_open |-> !sh_req_ready && !sh_rsp_valid && !l2_rd_valid && !l2_fill_ready)
    else fail($sformatf("port open while rst_n holds the core, cycle %0d: %s", cycle,
                        $sformatf("sh_req_ready %b sh_rsp_valid %b l2_rd_valid %b l2_fill_ready %b", sh_req_ready,
                                  sh_rsp_valid, l2_rd_valid, l2_fill_ready)));

  ctrl_closed_request: assert property (@(posedge clk) disable iff (!judge)
    !ctrl_open |-> !sh_req_ready)
    else fail($sformatf("sh_req_ready high while ctrl_rst_n holds the register file, cycle %0d", cycle));

  ctrl_closed_axi: assert property (@(posedge clk) disable iff (!judge)
    !ctrl_open |-> !axi_awready && !axi_wready && !axi_bvalid && !axi_arready && !axi_rvalid)
    else fail($sformatf("AXI4-Lite channel active while ctrl_rst_n holds the register file, cycle %0d", cycle));

  // Fills dropped after a reset of rst_n alone are not written, so the rule
  // holds only once the reads made before the reset are all filled.
  meta_beat_pause: assert property (@(posedge clk) disable iff (!judge)
    l2_fill_valid && l2_fill_ready && l2_fill_id >= 8'd128 && !l2.draining |=> !l2_fill_ready)
    else fail($sformatf("l2_fill_ready high in the cycle after a metadata beat, cycle %0d", cycle));

  request_throttle: assert property (@(posedge clk) disable iff (!judge || DECODE_LANES != 4)
    sh_req_valid && sh_req_ready |=> !sh_req_ready)
    else fail($sformatf("sh_req_ready high in the cycle after an accepted request at 4 lanes, cycle %0d", cycle));

  axi_b_held: assert property (@(posedge ctrl_clk) disable iff (!judge)
    axi_bvalid && !axi_bready |=> !ctrl_open || (axi_bvalid && $stable(axi_bresp)))
    else fail($sformatf("axi_bvalid fell before axi_bready, cycle %0d", cycle));

  axi_r_held: assert property (@(posedge ctrl_clk) disable iff (!judge)
    axi_rvalid && !axi_rready |=> !ctrl_open || (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp)))
    else fail($sformatf("axi_rvalid fell or axi_rdata changed before axi_rready, cycle %0d", cycle));

  axi_b_okay: assert property (@(posedge ctrl_clk) disable iff (!judge || !ctrl_open)
    axi_bvalid |-> axi_bresp == 2'b00)
    else fail($sformatf("AXI4-Lite write response not OKAY, cycle %0d", cycle));

  axi_r_okay: assert property (@(posedge ctrl_clk) disable iff (!judge || !ctrl_open)
    axi_rvalid |-> axi_rresp == 2'b00)
    else fail($sformatf("AXI4-Lite read response not OKAY, cycle %0d", cycle));

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void push_request(logic [111:0] data, bit measure = 1'b0);
    stimulus_t stimulus;
    stimulus.data         = data;
    stimulus.measure      = measure;
    stimulus.has_expected = 1'b0;
    stimulus.expected     = '0;
    send_queue.push_back(stimulus);
  endfunction

  function automatic void push_vector(logic [111:0] data, logic [71:0] result);
    stimulus_t stimulus;
    stimulus.data         = data;
    stimulus.measure      = 1'b0;
    stimulus.has_expected = 1'b1;
    stimulus.expected     = result;
    send_queue.push_back(stimulus);
  endfunction

  function automatic logic [1:0] random_enable();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 82)
      return 2'b11;
    if (pick < 88)
      return 2'b01;
    if (pick < 94)
      return 2'b10;
    return 2'b00;
  endfunction

  // Both pixels anywhere in or near the surface, every mode
  function automatic logic [111:0] random_request(int desc, int width, int height, int margin);
    int          x[2];
    int          y[2];
    logic [23:0] u[2];
    logic [23:0] v[2];
    x[0] = int'($urandom_range(width + 2 * margin - 1, 0)) - margin;
    y[0] = int'($urandom_range(height + 2 * margin - 1, 0)) - margin;
    if ($urandom_range(99, 0) < 60) begin
      x[1] = x[0] + int'($urandom_range(6, 0)) - 3;
      y[1] = y[0] + int'($urandom_range(6, 0)) - 3;
    end
    else begin
      x[1] = int'($urandom_range(width + 2 * margin - 1, 0)) - margin;
      y[1] = int'($urandom_range(height + 2 * margin - 1, 0)) - margin;
    end
    for (int p = 0; p < 2; p++) begin
      u[p] = 24'((x[p] << 8) + int'($urandom_range(255, 0)));
      v[p] = 24'((y[p] << 8) + int'($urandom_range(255, 0)));
    end
    return make_request(desc, next_tag(), random_enable(), 1'($urandom), 1'($urandom),
                        $urandom_range(99, 0) < 20, u[0], v[0], u[1], v[1]);
  endfunction

  // Both footprints inside one 8x8 block, one sector when the block is code 0
  function automatic logic [111:0] block_request(int desc, int bx, int by, bit point);
    logic [23:0] u[2];
    logic [23:0] v[2];
    for (int p = 0; p < 2; p++) begin
      if (point) begin
        u[p] = point_coordinate(8 * bx + int'($urandom_range(7, 0)), $urandom_range(255, 0));
        v[p] = point_coordinate(8 * by + int'($urandom_range(7, 0)), $urandom_range(255, 0));
      end
      else begin
        u[p] = bilinear_coordinate(8 * bx + int'($urandom_range(6, 0)), $urandom_range(255, 0));
        v[p] = bilinear_coordinate(8 * by + int'($urandom_range(6, 0)), $urandom_range(255, 0));
      end
    end
    return make_request(desc, next_tag(), 2'b11, 1'($urandom), 1'($urandom), point, u[0], v[0], u[1], v[1]);
  endfunction

  function automatic void add_feed(int desc, int width, int height, int margin = 2);
    feed_t feed;
    feed.desc   = desc;
    feed.width  = width;
    feed.height = height;
    feed.margin = margin;
    feeds.push_back(feed);
  endfunction

  function automatic void add_surface_feed(int desc, int s, int margin = 2);
    add_feed(desc, surfaces[s].width, surfaces[s].height, margin);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // Until every request queued has returned its result
  task automatic wait_results();
    while (send_queue.size() > 0 || expected.size() > 0 || sh_req_valid)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    feed_on = 1'b0;
    wait_results();
    while (!l2.idle())
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_accepted(int count);
    while (accepted_total < count)
      @(negedge clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change at the falling clk edge in the first half of a ctrl_clk
  // cycle, and outputs are read at the one in its second half.
  task automatic ctrl_drive_point();
    do
      @(negedge clk);
    while (!ctrl_clk);
  endtask

  task automatic ctrl_sample_point();
    do
      @(negedge clk);
    while (ctrl_clk);
  endtask

  function automatic descriptor_t shadow_descriptor(int n);
    descriptor_t d;
    d.data_base   = shadow[n][0];
    d.meta_base   = shadow[n][1];
    d.width_m1    = shadow[n][2][13:0];
    d.height_m1   = shadow[n][2][29:16];
    d.pitch_shift = shadow[n][3][3:0];
    d.enable      = shadow[n][3][31];
    return d;
  endfunction

  function automatic void register_written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int n;
    int word;
    if (address[7])
      return;
    n    = int'(address[6:4]);
    word = int'(address[3:2]);
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        shadow[n][word][8*lane +: 8] = data[8*lane +: 8];
    shadow[n][word] = shadow[n][word] & WORD_MASK[word];
    if (word == 3) begin
      next_desc[n]   = shadow_descriptor(n);
      commit_open[n] = 1'b1;

      // Section 5.3: a request accepted at the commit edge is captured one
      // edge later and may already hold the new descriptor
      foreach (expected[i])
        if (int'(expected[i].request[98:96]) == n && expected[i].accepted >= write_taken_cycle
            && !expected[i].has_alternative) begin
          expected[i].has_alternative = 1'b1;
          expected[i].alternative     = reference_result(expected[i].request, next_desc[n]);
        end
    end
  endfunction

  function automatic void register_responded(logic [7:0] address);
    int n;
    if (address[7] || address[3:2] != 2'd3)
      return;
    n              = int'(address[6:4]);
    active_desc[n] = next_desc[n];
    commit_open[n] = 1'b0;
  endfunction

  function automatic logic [31:0] register_model(logic [7:0] address);
    if (address[7])
      return '0;
    return shadow[address[6:4]][address[3:2]];
  endfunction

  task automatic write_transfer(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output bit done);
    bit address_taken;
    bit data_taken;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int waited;

    done = 1'b0;

    do
      ctrl_drive_point();
    while (ctrl_pin_low(cycle));
    axi_awvalid   = 1'b1;
    axi_awaddr    = address;
    axi_wvalid    = 1'b1;
    axi_wdata     = data;
    axi_wstrb     = strobe;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    waited        = 0;

    while (!(address_taken && data_taken)) begin
      ctrl_sample_point();
      if (ctrl_pin_low(cycle)) begin
        ctrl_drive_point();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      address_fire = axi_awvalid && axi_awready;
      data_fire    = axi_wvalid && axi_wready;
      ctrl_drive_point();
      if (address_fire) begin
        address_taken = 1'b1;
        axi_awvalid   = 1'b0;
      end
      if (data_fire) begin
        data_taken = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (++waited > 200)
        fail($sformatf("AXI4-Lite write to %h not taken in 200 ctrl_clk cycles", address));
    end
    write_taken_cycle = cycle - 1;
    register_written(address, data, strobe);

    axi_bready = $urandom_range(2, 0) != 0;
    waited     = 0;
    do begin
      ctrl_sample_point();
      if (ctrl_pin_low(cycle)) begin
        ctrl_drive_point();
        axi_bready = 1'b0;
        return;
      end
      response_fire = axi_bvalid && axi_bready;
      ctrl_drive_point();
      axi_bready = !response_fire && ($urandom_range(2, 0) != 0);
      if (++waited > 200)
        fail($sformatf("AXI4-Lite write to %h had no response in 200 ctrl_clk cycles", address));
    end while (!response_fire);
    register_responded(address);
    done = 1'b1;
  endtask

  task automatic read_transfer(input logic [7:0] address, output logic [31:0] data, output bit done);
    bit address_fire;
    bit data_fire;
    int waited;

    done = 1'b0;
    data = '0;

    do
      ctrl_drive_point();
    while (ctrl_pin_low(cycle));
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited      = 0;
    do begin
      ctrl_sample_point();
      if (ctrl_pin_low(cycle)) begin
        ctrl_drive_point();
        axi_arvalid = 1'b0;
        return;
      end
      address_fire = axi_arvalid && axi_arready;
      ctrl_drive_point();
      if (address_fire)
        axi_arvalid = 1'b0;
      if (++waited > 200)
        fail($sformatf("AXI4-Lite read of %h not taken in 200 ctrl_clk cycles", address));
    end while (!address_fire);

    axi_rready = $urandom_range(2, 0) != 0;
    waited     = 0;
    do begin
      ctrl_sample_point();
      if (ctrl_pin_low(cycle)) begin
        ctrl_drive_point();
        axi_rready = 1'b0;
        return;
      end
      data_fire = axi_rvalid && axi_rready;
      data      = axi_rdata;
      ctrl_drive_point();
      axi_rready = !data_fire && ($urandom_range(2, 0) != 0);
      if (++waited > 200)
        fail($sformatf("AXI4-Lite read of %h had no data in 200 ctrl_clk cycles", address));
    end while (!data_fire);
    done = 1'b1;
  endtask

  // One process for each channel carries out the transfers in order, so that
  // callers only queue a command and wait for its completion.
  initial begin : write_channel
    axi_command_t command;
    bit           done;
    forever begin
      @(negedge clk);
      if (write_commands.size() > 0) begin
        command        = write_commands.pop_front();
        axi_write_busy = 1'b1;
        write_transfer(command.address, command.data, command.strobe, done);
        axi_write_busy = 1'b0;
        axi_ok[command.id]     = done;
        axi_result[command.id] = '0;
      end
    end
  end

  initial begin : read_channel
    axi_command_t command;
    bit           done;
    logic [31:0]  data;
    forever begin
      @(negedge clk);
      if (read_commands.size() > 0) begin
        command       = read_commands.pop_front();
        axi_read_busy = 1'b1;
        read_transfer(command.address, data, done);
        axi_read_busy = 1'b0;
        axi_ok[command.id]     = done;
        axi_result[command.id] = data;
      end
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit done);
    axi_command_t command;
    command.address = address;
    command.data    = data;
    command.strobe  = strobe;
    command.id      = axi_next_id++;
    write_commands.push_back(command);
    while (!axi_ok.exists(command.id))
      @(negedge clk);
    done = axi_ok[command.id];
    axi_ok.delete(command.id);
    axi_result.delete(command.id);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    axi_command_t command;
    command.address = address;
    command.data    = '0;
    command.strobe  = '0;
    command.id      = axi_next_id++;
    read_commands.push_back(command);
    while (!axi_ok.exists(command.id))
      @(negedge clk);
    done = axi_ok[command.id];
    data = axi_result[command.id];
    axi_ok.delete(command.id);
    axi_result.delete(command.id);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, data, strobe, done);
    if (!done)
      fail($sformatf("AXI4-Lite write to %h cut off", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, data, done);
    if (!done)
      fail($sformatf("AXI4-Lite read of %h cut off", address));
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected_value, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected_value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected_value));
  endtask

  task automatic check_shadows(string what);
    for (int n = 0; n < 8; n++)
      for (int word = 0; word < 4; word++)
        check_register(8'(16 * n + 4 * word), shadow[n][word], what);
  endtask

  task automatic program_descriptor(int n, descriptor_t d);
    logic [31:0] words[4];
    words = '{d.data_base, d.meta_base, {2'b00, d.height_m1, 2'b00, d.width_m1}, {d.enable, 27'd0, d.pitch_shift}};
    for (int word = 0; word < 4; word++)
      write_register(8'(16 * n + 4 * word), words[word]);
  endtask

  task automatic program_surface(int n, int s);
    program_descriptor(n, surface_descriptor(s));
  endtask

  // ==========================================================================
  // Invalidate
  // ==========================================================================

  task automatic wait_invalidate_done(int limit, string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    forever begin
      read_register(8'h84, value);
      if (value[0])
        break;
      read_register(8'h80, value);
      if (!value[0]) begin
        read_register(8'h84, value);
        if (!value[0])
          fail($sformatf("%s: CONTROL.invalidate reads 0 before STATUS.invalidate_done is set", what));
        break;
      end
      if (++polls > limit) begin
        fail($sformatf("%s: invalidate not done after %0d polls", what, limit));
        break;
      end
    end
    polls = 0;
    do begin
      read_register(8'h80, value);
      if (++polls > 8) begin
        fail($sformatf("%s: CONTROL.invalidate still 1 after STATUS.invalidate_done", what));
        break;
      end
    end while (value[0]);
    write_register(8'h84, 32'h1);
    read_register(8'h84, value);
    if (value[0])
      fail($sformatf("%s: STATUS.invalidate_done not cleared by writing 1", what));
  endtask

  task automatic invalidate(string what);
    write_register(8'h80, 32'h1);
    wait_invalidate_done(400, what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // First request accepted at or after a cycle, -1 when none
  function automatic longint first_accept_from(longint from);
    foreach (accept_log[i])
      if (accept_log[i] >= from)
        return accept_log[i];
    return -1;
  endfunction

  task automatic check_first_accept(longint from, longint at, string what);
    longint first;
    while (first_accept_from(from) < 0 && cycle < at + 400)
      @(negedge clk);
    first = first_accept_from(from);
    if (first != at)
      fail($sformatf("%s: first request after the reset accepted in cycle %0d, the port runs from cycle %0d",
                     what, first, at));
  endtask

  // rst_n low from the next cycle for length cycles; a request waits for the
  // cycle in which the pin rises.
  task automatic pulse_core_reset(int length, output longint release_cycle);
    @(negedge clk);
    core_reset_start   = cycle + 1;
    core_reset_end     = core_reset_start + length;
    request_not_before = core_reset_end;
    if (send_queue.size() == 0 && feeds.size() > 0)
      push_request(random_request(feeds[0].desc, feeds[0].width, feeds[0].height, feeds[0].margin));
    release_cycle = core_reset_end;
    wait_until_cycle(core_reset_end);
  endtask

  // New requests wait until the port is ready with none presented, so that
  // the port has room when it opens again after a reset of ctrl_rst_n alone.
  task automatic quiet_request_port();
    request_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    do
      @(negedge clk);
    while (sh_req_valid || !sh_req_ready);
  endtask

  // ctrl_rst_n low for ctrl_cycles from the next ctrl_clk cycle
  task automatic pulse_ctrl_reset(int ctrl_cycles, output longint release_cycle);
    quiet_request_port();
    ctrl_drive_point();
    ctrl_reset_start   = cycle + 2;
    ctrl_reset_end     = ctrl_reset_start + 2 * ctrl_cycles;
    request_not_before = ctrl_reset_end;
    if (send_queue.size() == 0 && feeds.size() > 0)
      push_request(random_request(feeds[0].desc, feeds[0].width, feeds[0].height, feeds[0].margin));
    release_cycle = ctrl_reset_end;
    wait_until_cycle(ctrl_reset_end);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int  s;
    int  reads_before;
    real samples_per_cycle;
    s = add_surface(64, 32, 3, 0, CONTENT_RANDOM);
    program_surface(0, s);

    // Warm-up, one request per block
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 8; bx++)
        push_request(block_request(0, bx, by, 1'b0));
    wait_idle();

    // Stream of one-pass hits
    reads_before = l2.read_total;
    for (int i = 0; i < 2400; i++)
      push_request(block_request(0, $urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(9, 0) == 0), 1'b1);
    wait_idle();
    if (l2.read_total != reads_before)
      fail($sformatf("the hit stream read L2 %0d times", l2.read_total - reads_before));

    samples_per_cycle = 2.0 * measured_results / real'(measured_last - measured_first + 1);
    $display("FIGURE hit_samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", measured_latency_max);
    $display("FIGURE decode_cycles_per_pass %0d", PASS_CYCLES);
    $display("FIGURE stream_start_ns %0.3f", measured_first_time);
    $display("FIGURE stream_end_ns %0.3f", measured_last_time);
    if (measured_results != 2400)
      fail($sformatf("hit stream returned %0d of 2400 results", measured_results));
    if (measured_latency_max > 15)
      fail($sformatf("hit latency %0d cycles over 15", measured_latency_max));
    if (samples_per_cycle * PASS_CYCLES < 2.0)
      fail($sformatf("hit throughput %0.4f samples per cycle at %0d decode cycles per pass, below 2",
                     samples_per_cycle, PASS_CYCLES));
  endtask

  // ==========================================================================
  // Run: multipass
  // ==========================================================================

  function automatic logic [111:0] corner_request(int width, int height);
    logic [23:0] u[2];
    logic [23:0] v[2];
    int          x;
    int          y;
    for (int p = 0; p < 2; p++) begin
      x    = 8 * int'($urandom_range(width / 8 - 2, 0)) + ($urandom_range(1, 0) ? 3 : 7);
      y    = 8 * int'($urandom_range(height / 8 - 2, 0)) + ($urandom_range(1, 0) ? 3 : 7);
      x    = x - int'($urandom_range(2, 0)) * int'($urandom_range(1, 0));
      y    = y - int'($urandom_range(2, 0)) * int'($urandom_range(1, 0));
      u[p] = bilinear_coordinate(x, $urandom_range(255, 0));
      v[p] = bilinear_coordinate(y, $urandom_range(255, 0));
    end
    return make_request(0, next_tag(), 2'b11, 1'b0, 1'b0, 1'b0, u[0], v[0], u[1], v[1]);
  endfunction

  task automatic run_multipass();
    int           s;
    descriptor_t  d;
    logic [111:0] request;
    logic [111:0] chosen[8][$];
    int           expected_latency;
    int           passes;
    string        line;

    s = add_surface(128, 128, 4, -1, CONTENT_RANDOM);
    program_surface(0, s);
    d = surface_descriptor(s);

    for (int tries = 0; tries < 6000; tries++) begin
      request = corner_request(128, 128);
      passes  = pass_count(request, d);
      if (passes >= 1 && passes <= 8 && chosen[passes - 1].size() < 3)
        chosen[passes - 1].push_back(request);
    end

    for (int n = 1; n <= 8; n++) begin
      if (chosen[n - 1].size() == 0)
        fail($sformatf("no request of %0d passes found", n));
      expected_latency = HIT_LATENCY + PASS_CYCLES * (n - 1);
      line = "";
      foreach (chosen[n - 1][i]) begin
        push_request(chosen[n - 1][i]);
        wait_idle();
        wait_cycles(20);
        push_request(chosen[n - 1][i]);
        wait_idle();
        line = {line, $sformatf(" %0d", last_latency)};
        if (last_passes != n)
          fail($sformatf("request %h counted %0d passes, chosen for %0d", chosen[n - 1][i], last_passes, n));
        if (last_latency != expected_latency)
          fail($sformatf("hit of %0d passes took %0d cycles, expected %0d", n, last_latency, expected_latency));
      end
      $display("latency passes %0d cycles%s (expected %0d)", n, line, expected_latency);
    end
  endtask

  // ==========================================================================
  // Streams of hits
  // ==========================================================================

  // Point request with pixel 0 in block (bx, by) and pixel 1 in (bx + 1, by)
  function automatic logic [111:0] pair_request(int desc, int bx, int by);
    int x[2];
    int y;
    x[0] = 8 * bx + int'($urandom_range(7, 0));
    x[1] = 8 * (bx + 1) + int'($urandom_range(7, 0));
    y    = 8 * by + int'($urandom_range(7, 0));
    return make_request(desc, next_tag(), 2'b11, 1'b0, 1'b0, 1'b1, point_coordinate(x[0], $urandom_range(255, 0)),
                        point_coordinate(y, $urandom_range(255, 0)), point_coordinate(x[1], $urandom_range(255, 0)),
                        point_coordinate(y, $urandom_range(255, 0)));
  endfunction

  // Bilinear footprint across the corner of blocks (bx, by) to (bx + 1, by + 1)
  function automatic void corner_coordinates(input int bx, input int by, output logic [23:0] u, output logic [23:0] v);
    u = bilinear_coordinate(8 * bx + 7, $urandom_range(255, 0));
    v = bilinear_coordinate(8 * by + 7, $urandom_range(255, 0));
  endfunction

  // Four passes: pixel 0 across a corner, pixel 1 within the same four blocks.
  // Eight passes: pixel 1 across the corner two blocks away in x or in y.
  function automatic logic [111:0] corner_hit_request(int desc, int passes);
    int          bx[2];
    int          by[2];
    logic [23:0] u[2];
    logic [23:0] v[2];
    bx[0] = $urandom_range(2, 0);
    by[0] = $urandom_range(2, 0);
    if (passes == 8) begin
      bx[1] = $urandom_range(2, 0);
      by[1] = $urandom_range(2, 0);
      if ($urandom_range(1, 0)) begin
        bx[0] = 2 * int'($urandom_range(1, 0));
        bx[1] = 2 - bx[0];
      end
      else begin
        by[0] = 2 * int'($urandom_range(1, 0));
        by[1] = 2 - by[0];
      end
    end
    corner_coordinates(bx[0], by[0], u[0], v[0]);
    if (passes == 8)
      corner_coordinates(bx[1], by[1], u[1], v[1]);
    else begin
      u[1] = bilinear_coordinate(8 * bx[0] + int'($urandom_range(14, 0)), $urandom_range(255, 0));
      v[1] = bilinear_coordinate(8 * by[0] + int'($urandom_range(14, 0)), $urandom_range(255, 0));
    end
    return make_request(desc, next_tag(), 2'b11, 1'b0, 1'b0, 1'b0, u[0], v[0], u[1], v[1]);
  endfunction

  function automatic logic [111:0] hit_request(int desc, int passes);
    case (passes)
      1:       return block_request(desc, $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(1, 0));
      2:       return pair_request(desc, $urandom_range(2, 0), $urandom_range(3, 0));
      default: return corner_hit_request(desc, passes);
    endcase
  endfunction

  // Latency bound in a stream of hits, a pass issuing every PASS_CYCLES
  // cycles. A request accepted in cycle 0 waits behind the passes that have
  // not issued: two requests in cycles 1 and 2, one block in each of three
  // block registers (two that wait for cycle 3, and cycle 4; one sector at
  // code 0), one pass in cycle 5 and one in the pending FIFO's head, which
  // issues no later than the tags write the next pass. Behind these 2m + 5
  // passes, m the passes of each earlier request, its first pass issues by
  // cycle PASS_CYCLES * (2m + 5) + PASS_CYCLES - 1, where alone it issues in
  // cycle 6.
  function automatic int stream_bound(int earlier_passes, int passes);
    return HIT_LATENCY + PASS_CYCLES * (passes - 1) + PASS_CYCLES * (2 * earlier_passes + 5) + PASS_CYCLES - 1 - 6;
  endfunction

  task automatic run_hit_streams();
    int           s;
    descriptor_t  d;
    logic [111:0] request;
    int           widths[4];
    int           counts[4];
    int           first;
    int           first_accept;
    int           passes;
    int           bound;
    int           after_bound;
    int           latency;
    int           steady_min;
    int           steady_max;
    longint       interval;
    string        limit;

    wait_idle();
    s = add_surface(64, 64, 3, 0, CONTENT_RANDOM);
    program_surface(1, s);
    d = surface_descriptor(s);
    fast_fills();
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 4; bx++)
        push_request(block_request(1, bx, by, 1'b1));
    wait_idle();
    l2.clear_counts();

    widths = '{1, 2, 4, 8};
    counts = '{400, 400, 200, 100};
    for (int w = 0; w < 4; w++) begin
      first        = returned_total;
      first_accept = accept_log.size();
      for (int i = 0; i < counts[w]; i++) begin
        request = hit_request(1, widths[w]);
        passes  = pass_count(request, d);
        if (passes != widths[w])
          fail($sformatf("hit stream: request %h has %0d passes, built for %0d", request, passes, widths[w]));
        push_request(request);
      end
      push_request(hit_request(1, 1));
      wait_idle();

      // One-pass hits: the figures of a single hit, one request and one
      // result every PASS_CYCLES
      bound       = (widths[w] == 1) ? HIT_LATENCY : stream_bound(widths[w], widths[w]);
      after_bound = (widths[w] == 1) ? HIT_LATENCY : stream_bound(widths[w], 1);
      if (widths[w] == 1)
        limit = "expected";
      else
        limit = "bound";
      steady_min  = 1 << 30;
      steady_max  = 0;
      for (int i = 0; i < counts[w]; i++) begin
        latency = latency_log[first + i];
        if (i >= 8 && latency < steady_min)
          steady_min = latency;
        if (i >= 8 && latency > steady_max)
          steady_max = latency;
        if ((widths[w] == 1) ? latency != bound : latency > bound)
          fail($sformatf("hit stream of %0d passes: request %0d of %0d took %0d cycles, %s %0d", widths[w], i + 1,
                         counts[w], latency, limit, bound));
        if (i > 0) begin
          interval = valid_log[first + i] - valid_log[first + i - 1];
          if (interval != PASS_CYCLES * widths[w])
            fail($sformatf("hit stream of %0d passes: result %0d followed result %0d by %0d cycles, expected %0d",
                           widths[w], i + 1, i, interval, PASS_CYCLES * widths[w]));
        end
      end
      if (widths[w] == 1)
        for (int i = first_accept + 1; i <= first_accept + counts[w]; i++)
          if (accept_log[i] - accept_log[i - 1] != PASS_CYCLES)
            fail($sformatf("hit stream of one pass: request %0d taken %0d cycles after request %0d, expected %0d",
                           i - first_accept + 1, accept_log[i] - accept_log[i - 1], i - first_accept, PASS_CYCLES));
      latency = latency_log[first + counts[w]];
      if ((widths[w] == 1) ? latency != after_bound : latency > after_bound)
        fail($sformatf("one-pass hit after %0d hits of %0d passes took %0d cycles, %s %0d", counts[w], widths[w],
                       latency, limit, after_bound));
      $display("hit stream of %0d requests of %0d passes: latency %0d for the first, %0d to %0d from the ninth %s",
               counts[w], widths[w], latency_log[first], steady_min, steady_max,
               $sformatf("(bound %0d), results every %0d cycles; a one-pass hit after it %0d cycles (bound %0d)",
                         bound, valid_log[first + 1] - valid_log[first], latency, after_bound));
    end
    if (l2.read_total != 0)
      fail($sformatf("hit streams: %0d L2 reads", l2.read_total));
  endtask

  // ==========================================================================
  // Run: misses
  // ==========================================================================

  // Sectors and metadata lines that the enabled texels of a request touch
  function automatic void touched_by_kind(input logic [111:0] request, input descriptor_t d,
                                          ref bit sectors[logic [33:0]], ref bit lines[logic [33:0]]);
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
    if (!d.enable)
      return;
    for (int pixel = 0; pixel < 2; pixel++)
      if (request[107 + pixel]) begin
        pixel_texels(request, d, pixel, xs, ys, fx, fy);
        for (int k = 0; k < 4; k++) begin
          texel_place(d, xs[k], ys[k], block_addr, line_addr, code);
          place_subblock(code, 2 * ((ys[k] >> 2) & 1) + ((xs[k] >> 2) & 1), sector, position, held);
          sectors[{block_addr, 2'(sector)}] = 1'b1;
          lines[line_addr]                   = 1'b1;
        end
      end
  endfunction

  function automatic void touched_addresses(input logic [111:0] request, input descriptor_t d,
                                            ref bit addresses[logic [33:0]]);
    bit sectors[logic [33:0]];
    bit lines[logic [33:0]];
    touched_by_kind(request, d, sectors, lines);
    foreach (sectors[address])
      addresses[address] = 1'b1;
    foreach (lines[address])
      addresses[address] = 1'b1;
  endfunction

  task automatic check_read_once(ref bit addresses[logic [33:0]], input string what, input bit quiet = 1'b0);
    int total;
    total = 0;
    foreach (addresses[address]) begin
      total++;
      if (!l2.reads_of.exists(address))
        fail($sformatf("%s: address %h never read from L2", what, {address, 6'b0}));
      else if (l2.reads_of[address] != 1)
        fail($sformatf("%s: address %h read from L2 %0d times", what, {address, 6'b0}, l2.reads_of[address]));
    end
    if (l2.read_total != total)
      fail($sformatf("%s: %0d L2 reads for %0d addresses", what, l2.read_total, total));
    if (!quiet)
      $display("%s: %0d addresses, %0d L2 reads", what, total, l2.read_total);
  endtask

  // ==========================================================================
  // Directed sector sequences
  // ==========================================================================

  // A raw block holds subblock s in sector s, and the set of a sector is its
  // block address bits 3:0 followed by the sector number.
  function automatic int set_block(int s, int set, int k);
    return (((set >> 2) - int'(surfaces[s].data_base[3:0])) & 15) + 16 * k;
  endfunction

  function automatic logic [33:0] sector_address(int s, int index, int sector);
    return {surfaces[s].data_base + 32'(index), 2'(sector)};
  endfunction

  function automatic logic [33:0] set_address(int s, int set, int k);
    return sector_address(s, set_block(s, set, k), set & 3);
  endfunction

  // One-pass point request to one sector of a raw surface with rows of
  // 2^pitch_shift blocks
  function automatic logic [111:0] sector_request(int desc, int s, int index, int sector);
    int x;
    int y;
    x = 8 * (index & ((1 << surfaces[s].pitch_shift) - 1)) + 4 * (sector & 1) + int'($urandom_range(3, 0));
    y = 8 * (index >> surfaces[s].pitch_shift) + 4 * (sector >> 1) + int'($urandom_range(3, 0));
    return make_request(desc, next_tag(), 2'b01, 1'b0, 1'b0, 1'b1, point_coordinate(x, $urandom_range(255, 0)),
                        point_coordinate(y, $urandom_range(255, 0)), 24'h0, 24'h0);
  endfunction

  function automatic logic [111:0] set_request(int desc, int s, int set, int k);
    return sector_request(desc, s, set_block(s, set, k), set & 3);
  endfunction

  task automatic fast_fills();
    l2.latency_min  = 2;
    l2.latency_max  = 8;
    l2.ready_pct    = 100;
    l2.fill_gap_pct = 0;
    l2.beat_gap_pct = 0;
    request_pct     = 100;
    rsp_ready_pct   = 100;
  endtask

  // In every set, four resident lines get hits that wait behind a held miss,
  // and four misses to other sectors of the set then look for a victim.
  // Every way is referenced, so the misses must wait for the hits.
  task automatic referenced_ways(int desc, int s);
    bit          addresses[logic [33:0]];
    logic [33:0] held;
    int          held_set;
    int          held_k;

    invalidate("referenced ways");
    fast_fills();
    push_request(sector_request(desc, s, 0, 0));
    wait_idle();
    for (int set = 0; set < 64; set++) begin

      // Four lines pending together take the four ways
      for (int k = 1; k <= 4; k++) begin
        l2.hold_of[set_address(s, set, k)] = 1'b1;
        push_request(set_request(desc, s, set, k));
      end
      wait_cycles(30);
      l2.hold_of.delete();
      wait_idle();

      held_set = (set + 32) % 64;
      held_k   = 9 + set / 32;
      held     = set_address(s, held_set, held_k);
      l2.clear_counts();
      l2.hold_of[held] = 1'b1;
      addresses.delete();
      addresses[held] = 1'b1;
      push_request(set_request(desc, s, held_set, held_k));
      for (int k = 1; k <= 4; k++)
        push_request(set_request(desc, s, set, k));
      for (int k = 5; k <= 8; k++) begin
        push_request(set_request(desc, s, set, k));
        addresses[set_address(s, set, k)] = 1'b1;
      end
      wait_cycles(80);
      l2.hold_of.delete(held);
      wait_idle();
      check_read_once(addresses, $sformatf("referenced ways, set %0d", set), 1'b1);
    end
    $display("referenced ways: 64 sets, four misses each behind hits to all four ways");
  endtask

  // Y evicts a way and the sector that it evicted follows at once, alone or
  // behind a hit in another set
  task automatic evicted_tags(int desc, int s);
    int          set;
    int          other;
    int          sector;
    int          evicted;
    logic [33:0] address;

    set     = 21;
    other   = 40;
    evicted = 0;
    fast_fills();
    for (int round = 0; round < 8; round++) begin
      invalidate("evicted tags");
      for (int k = 0; k < 4; k++)
        push_request(set_request(desc, s, set, k));
      push_request(set_request(desc, s, other, 0));
      wait_idle();
      for (int pair = 0; pair < 4; pair++) begin
        sector  = (round + pair) % 4;
        address = set_address(s, set, sector);
        l2.clear_counts();
        push_request(set_request(desc, s, set, 4 + pair));
        if (round % 2 == 1)
          push_request(set_request(desc, s, other, 0));
        push_request(set_request(desc, s, set, sector));
        wait_idle();
        if (l2.reads_of.exists(address))
          evicted++;
        if (l2.reads_of.exists(set_address(s, other, 0)))
          fail($sformatf("evicted tags: resident sector %h of set %0d read again", {set_address(s, other, 0), 6'b0},
                         other));
        if (l2.read_total > 2)
          fail($sformatf("evicted tags: %0d L2 reads for one miss and one possible miss", l2.read_total));
      end
    end
    $display("evicted tags: %0d of 32 pairs followed a miss with the sector that it evicted", evicted);
    if (evicted == 0)
      fail("evicted tags: no miss was followed by the sector that it evicted");
  endtask

  // Four misses to one set with fills held, then a fifth sector and the first
  // again; the fifth waits for a victim, and the first must see its choice
  task automatic held_passes(int desc, int s);
    int          set;
    int          order[4][4];
    logic [33:0] address;

    set   = 45;
    order = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
    fast_fills();
    for (int round = 0; round < 4; round++) begin
      invalidate("held passes");
      push_request(set_request(desc, s, 7, 0));
      wait_idle();
      l2.clear_counts();
      for (int k = 0; k < 4; k++)
        l2.hold_of[set_address(s, set, k)] = 1'b1;
      for (int k = 0; k < 4; k++)
        push_request(set_request(desc, s, set, k));
      push_request(set_request(desc, s, set, 4));
      push_request(set_request(desc, s, set, 0));
      wait_cycles(45);
      for (int i = 0; i < 4; i++) begin
        l2.hold_of.delete(set_address(s, set, order[round][i]));
        wait_cycles($urandom_range(12, 1));
      end
      wait_idle();
      for (int k = 0; k <= 4; k++) begin
        address = set_address(s, set, k);
        if (!l2.reads_of.exists(address) || l2.reads_of[address] > ((k == 0) ? 2 : 1))
          fail($sformatf("held passes: sector %h read %0d times", {address, 6'b0},
                         l2.reads_of.exists(address) ? l2.reads_of[address] : 0));
      end
    end
  endtask

  // Beat 0 of a miss arrives and beat 1 is held for 30 cycles with hits
  // queued behind it: no result before the line is whole
  task automatic head_waits_for_line(int desc, int s);
    longint release_cycle;

    fast_fills();
    invalidate("line wait");
    push_request(set_request(desc, s, 9, 0));
    wait_idle();
    l2.second_beat_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    push_request(set_request(desc, s, 30, 0));
    push_request(set_request(desc, s, 30, 0));
    push_request(set_request(desc, s, 9, 0));
    push_request(set_request(desc, s, 9, 0));
    release_cycle = cycle + 500;
    while (!l2.second_beat_held && cycle < release_cycle) begin
      @(negedge clk);
      if (sh_rsp_valid)
        fail($sformatf("line wait: result valid in cycle %0d before the second beat of the first miss", cycle));
    end
    if (!l2.second_beat_held)
      fail("line wait: beat 0 of the miss never arrived");
    release_cycle             = cycle + 30;
    l2.second_beat_not_before = release_cycle;
    while (l2.first_beat_from(release_cycle) < 0 && cycle < release_cycle + 200) begin
      @(negedge clk);
      if (sh_rsp_valid)
        fail($sformatf("line wait: result valid in cycle %0d before the second beat of the first miss", cycle));
    end
    wait_idle();
    l2.second_beat_not_before = 0;
  endtask

  // A metadata miss with a held fill, then a hit on another resident line in
  // the next cycle: results keep request order
  task automatic metadata_hit_behind_miss(int desc, int s);
    logic [33:0] line;

    fast_fills();
    invalidate("metadata order");
    push_request(block_request(desc, 3, 1, 1'b1));
    wait_idle();
    line = {surfaces[s].meta_base, 2'b00};
    l2.hold_of[line] = 1'b1;
    push_request(block_request(desc, 5, 0, 1'b0));
    push_request(block_request(desc, 3, 1, 1'b1));
    push_request(block_request(desc, 6, 1, 1'b0));
    wait_cycles(60);
    l2.hold_of.delete(line);
    wait_idle();
  endtask

  task automatic run_misses();
    int           wide;
    int           mixed;
    int           raw;
    int           sets;
    descriptor_t  d;
    bit           addresses[logic [33:0]];
    logic [111:0] request;

    mixed = add_surface(256, 256, 5, -1, CONTENT_RANDOM);
    wide  = add_surface(2048, 512, 8, -1, CONTENT_RANDOM);
    raw   = add_surface(256, 64, 5, 3, CONTENT_RANDOM);
    program_surface(0, mixed);
    program_surface(1, wide);
    program_surface(2, raw);

    // Cold misses, fills out of order, read back-pressure
    l2.latency_min = 20;
    l2.latency_max = 150;
    l2.ready_pct   = 60;
    l2.fill_gap_pct = 20;
    l2.beat_gap_pct = 20;
    request_pct    = 80;
    rsp_ready_pct  = 90;
    add_surface_feed(0, mixed);
    feed_on = 1'b1;
    wait_accepted(accepted_total + 500);
    wait_idle();

    // Metadata misses between hits: rows of the wide surface use one line each
    feeds.delete();
    for (int row = 0; row < 2; row++)
      for (int bx = 0; bx < 16; bx++)
        push_request(block_request(1, bx, row, 1'b0));
    wait_idle();
    l2.latency_min = 60;
    l2.latency_max = 200;
    for (int i = 0; i < 300; i++)
      if (i % 3 == 0)
        push_request(block_request(1, $urandom_range(255, 0), $urandom_range(63, 2), 1'b0));
      else
        push_request(block_request(1, $urandom_range(15, 0), $urandom_range(1, 0), $urandom_range(1, 0)));
    wait_idle();

    // Back-to-back misses after an invalidate: consecutive sectors, one set,
    // and repeats of one sector, each read once
    invalidate("misses");
    l2.clear_counts();
    l2.ready_pct   = 100;
    l2.fill_gap_pct = 0;
    l2.beat_gap_pct = 0;
    l2.latency_min = 100;
    l2.latency_max = 160;
    request_pct    = 100;
    d = surface_descriptor(raw);
    addresses.delete();
    for (int i = 0; i < 6; i++)
      for (int sb = 0; sb < 4; sb++) begin
        request = make_request(2, next_tag(), 2'b01, 1'b0, 1'b0, 1'b1,
                               point_coordinate(8 * i + 4 * (sb & 1), 0), point_coordinate(4 * (sb >> 1), 0),
                               24'h0, 24'h0);
        push_request(request);
        push_request(request);
        touched_addresses(request, d, addresses);
      end
    for (int way = 0; way < 4; way++) begin
      request = make_request(2, next_tag(), 2'b01, 1'b0, 1'b0, 1'b1, point_coordinate(8 * (10 + 16 * (way & 1)), 0),
                             point_coordinate(8 * (way >> 1), 0), 24'h0, 24'h0);
      push_request(request);
      touched_addresses(request, d, addresses);
    end
    wait_idle();
    check_read_once(addresses, "back-to-back misses");

    // Two requests to one missing sector, then to one missing metadata line
    invalidate("misses");
    l2.clear_counts();
    addresses.delete();
    d = surface_descriptor(mixed);
    request = block_request(0, 9, 9, 1'b1);
    push_request(request);
    push_request(request);
    touched_addresses(request, d, addresses);
    wait_idle();
    check_read_once(addresses, "merged sector miss");

    invalidate("misses");
    l2.clear_counts();
    addresses.delete();
    d = surface_descriptor(wide);
    for (int bx = 0; bx < 3; bx++) begin
      request = block_request(1, 40 + 9 * bx, 5, 1'b1);
      push_request(request);
      touched_addresses(request, d, addresses);
    end
    wait_idle();
    check_read_once(addresses, "merged metadata miss");

    // Directed sequences on the sector tags and the pending FIFO
    sets = add_surface(1024, 16, 7, 3, CONTENT_RANDOM);
    program_surface(3, sets);
    referenced_ways(3, sets);
    evicted_tags(3, sets);
    held_passes(3, sets);
    head_waits_for_line(3, sets);
    metadata_hit_behind_miss(1, wide);
    rsp_ready_pct = 90;

    // Misses with random traffic and more lines than the metadata cache holds
    l2.latency_min = 10;
    l2.latency_max = 120;
    l2.ready_pct   = 70;
    add_surface_feed(0, mixed);
    add_surface_feed(1, wide);
    add_surface_feed(2, raw);
    feed_on = 1'b1;
    wait_accepted(accepted_total + 600);
    wait_idle();
  endtask

  // ==========================================================================
  // Empty passes ahead of misses
  // ==========================================================================

  function automatic bit single_sector(input logic [111:0] request, input descriptor_t d, output logic [33:0] sector);
    bit sectors[logic [33:0]];
    bit lines[logic [33:0]];
    sector = '0;
    touched_by_kind(request, d, sectors, lines);
    if (sectors.size() != 1)
      return 1'b0;
    void'(sectors.first(sector));
    return 1'b1;
  endfunction

  // Names the block of the same column whose texel at the same place the
  // result carries, for a point request on pixel 0
  function automatic string stale_note(logic [111:0] request, logic [71:0] result);
    descriptor_t d;
    int          xs[4];
    int          ys[4];
    int          fx;
    int          fy;
    d = active_desc[stale_desc];
    if (!request[111] || request[108:107] != 2'b01)
      return "";
    pixel_texels(request, d, 0, xs, ys, fx, fy);
    for (int by = 0; by <= int'(d.height_m1) / 8; by++)
      if (by != ys[0] / 8 && fetch_texel(d, xs[0], 8 * by + ys[0] % 8) === result[31:0])
        return $sformatf("; stale line: the texel of block (%0d, %0d), not of block (%0d, %0d)", xs[0] / 8, by,
                         xs[0] / 8, ys[0] / 8);
    return "";
  endfunction

  // A result is valid no earlier than READ_TO_VALID cycles after a bank read
  // that follows the write of beat 1 of its sector's fill, so no earlier than
  // READ_TO_VALID + 2 cycles after beat 1 is taken. Its fill is the read made
  // for its own pending FIFO slot, or any read of its sector taken before its
  // bank read. With sh_rsp_ready high the bank read is READ_TO_VALID cycles
  // before the result is valid, and a read of the sector taken later can only
  // follow an eviction after that bank read.
  function automatic void check_fill_order(expect_t entry, longint valid_cycle);
    longint earliest;
    for (int i = fill_order_from; i < l2.fill_records.size(); i++) begin
      if (l2.fill_records[i].id >= 8'd128 || l2.fill_records[i].address != entry.sector)
        continue;
      if (!(l2.fill_records[i].read_cycle < valid_cycle - READ_TO_VALID
            || (l2.fill_records[i].read_cycle >= entry.accepted && l2.fill_records[i].id == 8'(entry.first_pass[6:0]))))
        continue;
      if (l2.fill_records[i].last_beat_cycle < 0) begin
        fail($sformatf("empty-pass stream: result of request %h valid in cycle %0d before beat 1 of read id %0d %s",
                       entry.request, valid_cycle, l2.fill_records[i].id,
                       $sformatf("(taken in cycle %0d)", l2.fill_records[i].read_cycle)));
        return;
      end
      earliest = l2.fill_records[i].last_beat_cycle + 2 + READ_TO_VALID;
      if (valid_cycle < earliest) begin
        fail($sformatf("empty-pass stream: result of request %h valid in cycle %0d, %s %0d", entry.request,
                       valid_cycle, $sformatf("beat 1 of read id %0d taken in cycle %0d, so not before cycle",
                                              l2.fill_records[i].id, l2.fill_records[i].last_beat_cycle), earliest));
        return;
      end
    end
    fill_order_checked++;
  endfunction

  // Every sector read carries the pending FIFO slot of a pass that reads
  // that sector, passes taking slots in request order from the core reset
  function automatic void check_read_slots(string what);
    int owner;
    int offset;
    for (int i = fill_order_from; i < l2.fill_records.size(); i++) begin
      if (l2.fill_records[i].id >= 8'd128)
        continue;
      owner = -1;
      foreach (stream_entries[j]) begin
        offset = int'(7'(l2.fill_records[i].id[6:0] - 7'(stream_entries[j].first_pass)));
        if (stream_entries[j].accepted <= l2.fill_records[i].read_cycle && offset < stream_entries[j].passes)
          owner = j;
      end
      if (owner < 0 || !stream_entries[owner].fill_order || stream_entries[owner].sector != l2.fill_records[i].address)
        fail($sformatf("%s: sector read id %0d of %h in cycle %0d is not the slot of a pass that reads it", what,
                       l2.fill_records[i].id, {l2.fill_records[i].address, 6'b0}, l2.fill_records[i].read_cycle));
    end
  endfunction

  // Each point request on pixel 0 follows an empty request by 2 to 7 cycles.
  // The 32 blocks of column 0 are sector 0 of set 0 at code 0 and pitch 16,
  // so most of these requests miss and evict a valid line of the set. Each
  // empty request waits 0 to 10 cycles after the previous point request, so
  // that its pass reaches the pending FIFO head at every phase of the
  // previous miss's fill.
  task automatic run_empty_pass_stream();
    int          s;
    int          serial;
    int          by;
    int          sector_reads;

    wait_idle();
    s = add_surface_at(32'h346A_A000, next_meta_base, 128, 256, 4, 0, CONTENT_RANDOM);
    next_meta_base = next_meta_base + 3;
    program_surface(0, s);
    fast_fills();
    l2.latency_min = 5;
    l2.latency_max = 5;
    rsp_pattern    = 0;
    rsp_hold       = 1'b0;
    stale_desc     = 0;

    fill_order_from = l2.fill_records.size();
    stream_entries.delete();
    fill_order_on   = 1'b1;
    serial          = accepted_total;
    for (int i = 0; i < 300; i++) begin
      request_not_before = cycle + $urandom_range(10, 0);
      push_request(make_request(0, next_tag(), 2'b00, 1'b0, 1'b0, 1'b0, 24'h0, 24'h0, 24'h0, 24'h0));
      wait_accepted(++serial);
      request_not_before = accept_log[$] + $urandom_range(7, 2);
      by = $urandom_range(31, 0);
      push_request(make_request(0, next_tag(), 2'b01, 1'b0, 1'b0, 1'b1,
                                point_coordinate($urandom_range(7, 0), $urandom_range(255, 0)),
                                point_coordinate(8 * by + int'($urandom_range(7, 0)), $urandom_range(255, 0)),
                                24'h0, 24'h0));
      wait_accepted(++serial);
      request_not_before = 0;
    end
    wait_idle();
    fill_order_on = 1'b0;
    check_read_slots("empty-pass stream");

    sector_reads = 0;
    for (int i = fill_order_from; i < l2.fill_records.size(); i++)
      if (l2.fill_records[i].id < 8'd128)
        sector_reads++;
    $display("empty-pass stream: 300 empty requests, each followed by a request to set 0, %0d sector reads, %s",
             sector_reads, $sformatf("%0d results checked after their fills", fill_order_checked));
    if (fill_order_checked != 300)
      fail($sformatf("empty-pass stream: %0d of 300 point results checked against their fills", fill_order_checked));
    if (sector_reads < 150)
      fail($sformatf("empty-pass stream: only %0d sector reads, too few misses to evict lines of set 0", sector_reads));
  endtask

  // ==========================================================================
  // Run: format
  // ==========================================================================

  task automatic sample_every_texel(int desc, int s);
    int width;
    int height;
    width  = surfaces[s].width;
    height = surfaces[s].height;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x += 2)
        push_request(make_request(desc, next_tag(), 2'b11, 1'b0, 1'b0, 1'b1,
                                  point_coordinate(x, $urandom_range(255, 0)),
                                  point_coordinate(y, $urandom_range(255, 0)), point_coordinate(x + 1, 0),
                                  point_coordinate(y, 255)));
  endtask

  task automatic run_format_vectors();
    int           fd;
    int           n;
    descriptor_t  d;
    logic [31:0]  words[32];
    logic [111:0] requests[512];
    logic [71:0]  results[512];
    string        names[4];

    names = '{"tests/cases/format_desc.hex", "tests/cases/format_memory.hex", "tests/cases/format_requests.hex",
              "tests/cases/format_results.hex"};
    foreach (names[i]) begin
      fd = $fopen(names[i], "r");
      if (fd == 0) begin
        fail($sformatf("vector file %s missing", names[i]));
        return;
      end
      $fclose(fd);
    end
    $readmemh("tests/cases/format_desc.hex", words);
    $readmemh("tests/cases/format_memory.hex", image);
    $readmemh("tests/cases/format_requests.hex", requests);
    $readmemh("tests/cases/format_results.hex", results);
    image_loaded = 1'b1;

    for (n = 0; n < 8; n++) begin
      for (int word = 0; word < 4; word++)
        write_register(8'(16 * n + 4 * word), words[4 * n + word]);
      d = shadow_descriptor(n);
      if (d.enable)
        void'(add_surface_at(d.data_base, d.meta_base, int'(d.width_m1) + 1, int'(d.height_m1) + 1,
                             int'(d.pitch_shift), -1, CONTENT_IMAGE));
    end
    for (int i = 0; i < 512; i++)
      push_vector(requests[i], results[i]);
    wait_idle();
    $display("vectors: 512 requests from tests/cases checked");
  endtask

  task automatic run_format();
    int          sweep[3];
    int          mixed;
    int          raw;
    int          overfull;
    int          constant[3];
    int          missing;
    logic [31:0] colours[3];
    logic [23:0] u[2];
    logic [23:0] v[2];
    logic [71:0] value;

    l2.latency_min  = 5;
    l2.latency_max  = 60;
    l2.fill_gap_pct = 10;

    // Every width at every header position of codes 0 to 2
    for (int code = 0; code < 3; code++) begin
      sweep[code] = add_surface(128, 64, 4, code, CONTENT_SWEEP);
      program_surface(code, sweep[code]);
    end
    for (int code = 0; code < 3; code++)
      for (int index = 0; index < 128; index++) begin
        int bx;
        int by;
        int subblock;
        bx       = index % 16;
        by       = index / 16;
        subblock = (code == 0) ? (index % 16) / 4 : (code == 1) ? 2 * ((index % 16) / 8) + ((index % 8) / 4)
                 : ((index % 16) < 8) ? (index % 8) / 4 : (index % 16 < 12) ? 2 : 3;
        for (int t = 0; t < 16; t += 4) begin
          int x;
          int y;
          x = 8 * bx + 4 * (subblock & 1) + (t & 3);
          y = 8 * by + 4 * (subblock >> 1) + (t >> 2);
          push_request(make_request(code, next_tag(), 2'b11, 1'b0, 1'b0, 1'b1, point_coordinate(x, 0),
                                    point_coordinate(y, 0), point_coordinate(x + 1, 7), point_coordinate(y, 0)));
          push_request(make_request(code, next_tag(), 2'b11, 1'b0, 1'b0, 1'b1, point_coordinate(x + 2, 9),
                                    point_coordinate(y, 0), point_coordinate(x + 3, 0), point_coordinate(y, 200)));
        end
        push_request(make_request(code, next_tag(), 2'b11, 1'b0, 1'b0, 1'b0,
                                  bilinear_coordinate(8 * bx + 4 * (subblock & 1), 128),
                                  bilinear_coordinate(8 * by + 4 * (subblock >> 1), 128),
                                  bilinear_coordinate(8 * bx + 4 * (subblock & 1) + 2, 64),
                                  bilinear_coordinate(8 * by + 4 * (subblock >> 1) + 2, 192)));
      end
    wait_idle();

    missing = 0;
    for (int code = 0; code < 3; code++)
      for (int sector = 0; sector <= code; sector++)
        for (int position = 0; position < ((code == 0) ? 4 : (code == 1 || sector == 0) ? 2 : 1); position++)
          for (int channel = 0; channel < 4; channel++)
            for (int width = 0; width < 8; width++)
              if (width_seen[code][sector][position][channel][width] == 0)
                missing++;
    if (missing != 0)
      fail($sformatf("%0d header widths never encoded", missing));

    // Mixed codes sampled at every texel, then bilinear
    mixed = add_surface(32, 32, 2, -1, CONTENT_RANDOM);
    raw   = add_surface(32, 32, 2, 3, CONTENT_RANDOM);
    overfull = add_surface(32, 32, 2, -1, CONTENT_OVERFULL);
    program_surface(3, mixed);
    program_surface(4, raw);
    program_surface(5, overfull);
    sample_every_texel(3, mixed);
    sample_every_texel(4, raw);
    sample_every_texel(5, overfull);
    wait_idle();
    for (int i = 0; i < 600; i++)
      push_request(random_request(3 + (i % 3), 32, 32, 2));
    wait_idle();
    if (incompressible_blocks == 0)
      fail("no raw block with 0 and 128 in one subblock channel was sampled");
    $display("format: %0d raw blocks, %0d with 0 and 128 in a subblock channel, %0d overfull sectors",
             raw_blocks, incompressible_blocks, overfull_sectors);

    // Constant surfaces return their constant at every fraction
    colours = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h80FF_7F01};
    colours[1] = $urandom;
    for (int i = 0; i < 3; i++) begin
      constant[i] = add_surface(40, 24, 3, -1, CONTENT_CONSTANT, colours[i]);
      program_surface(5 + i % 3, constant[i]);
    end
    for (int i = 0; i < 3; i++)
      for (int fraction = 0; fraction < 256; fraction++) begin
        for (int p = 0; p < 2; p++) begin
          u[p] = bilinear_coordinate(int'($urandom_range(41, 0)) - 1, p ? 255 - fraction : fraction);
          v[p] = bilinear_coordinate(int'($urandom_range(25, 0)) - 1, p ? fraction : (fraction * 37) & 255);
        end
        value        = {8'(next_tag()), colours[i], colours[i]};
        push_vector(make_request(5 + i, int'(value[71:64]), 2'b11, 1'($urandom), 1'($urandom), 1'b0, u[0], v[0], u[1],
                                 v[1]), value);
      end
    wait_idle();

    run_format_vectors();
  endtask

  // ==========================================================================
  // Run: edges
  // ==========================================================================

  task automatic run_edges();
    int          square;
    int          odd;
    int          huge;
    int          single;
    int          wrapped;
    int          width[6];
    int          height[6];
    int          margin[6];
    logic [23:0] extremes[10];
    logic [23:0] u[2];
    logic [23:0] v[2];

    square  = add_surface(64, 64, 3, -1, CONTENT_RANDOM);
    odd     = add_surface(100, 36, 4, -1, CONTENT_RANDOM);
    huge   = add_surface(16384, 16384, 11, -1, CONTENT_RANDOM);
    single  = add_surface(1, 1, 0, -1, CONTENT_RANDOM);
    wrapped = add_surface(256, 72, 5, -1, CONTENT_RANDOM);
    surfaces[wrapped].data_base = 32'hFFFF_FFE0;
    program_surface(0, square);
    program_surface(1, odd);
    program_surface(2, huge);
    program_surface(3, single);
    program_surface(4, wrapped);
    program_descriptor(5, '{data_base: surfaces[odd].data_base, meta_base: surfaces[odd].meta_base, width_m1: 14'd6,
                            height_m1: 14'd35, pitch_shift: 4'd4, enable: 1'b1});
    width  = '{64, 100, 16384, 1, 256, 7};
    height = '{64, 36, 16384, 1, 72, 36};
    margin = '{40, 40, 64, 6, 24, 20};

    // Clamp and wrap around every edge
    for (int i = 0; i < 1200; i++)
      push_request(random_request(i % 6, width[i % 6], height[i % 6], margin[i % 6]));
    wait_idle();

    // Extreme coordinates
    extremes = '{24'h800000, 24'h7FFFFF, 24'hFFFF80, 24'h000080, 24'h7FFF80, 24'h800080, 24'h000000, 24'hFFFFFF,
                 24'h00FF80, 24'hC00000};
    for (int d = 0; d < 6; d++)
      for (int i = 0; i < 10; i++)
        for (int j = 0; j < 10; j++) begin
          u[0] = extremes[i];
          v[0] = extremes[j];
          u[1] = extremes[(i + j) % 10];
          v[1] = extremes[(3 * i + 7) % 10];
          push_request(make_request(d, next_tag(), random_enable(), 1'($urandom), 1'($urandom),
                                    $urandom_range(3, 0) == 0, u[0], v[0], u[1], v[1]));
        end
    wait_idle();

    // Pixel enables, each request returns exactly one result
    for (int i = 0; i < 200; i++)
      push_request(make_request(i % 3, next_tag(), 2'(i % 4), 1'b0, 1'b1, 1'b0, bilinear_coordinate(i % 60, i),
                                bilinear_coordinate((3 * i) % 60, 255 - i), bilinear_coordinate((7 * i) % 60, 0),
                                bilinear_coordinate(i % 33, 128)));
    wait_idle();
  endtask

  // ==========================================================================
  // Run: descriptors
  // ==========================================================================

  // Step 0 to 31 walks a one through a field, step 32 to 63 a zero
  function automatic logic [31:0] walk(int step, int offset, int width);
    logic [31:0] one;
    one = 32'h1 << ((step + offset) % width);
    if (step < 32)
      return one;
    return ~one & ((width == 32) ? 32'hFFFF_FFFF : (32'h1 << width) - 1);
  endfunction

  // Register reads are pipelined one word behind the writes
  task automatic walk_registers();
    for (int step = 0; step < 64; step++)
      for (int word = 0; word <= 32; word++)
        fork
          begin
            if (word < 32)
              write_register(8'(4 * word), walk(step, word, 32));
          end
          begin
            if (word > 0)
              check_register(8'(4 * (word - 1)), shadow[(word - 1) / 4][(word - 1) % 4],
                             $sformatf("walking read-back, step %0d", step));
          end
        join
  endtask

  // Exactly the sectors and lines that the texels give are read, each once
  task automatic check_walk_reads(ref bit sectors[logic [33:0]], ref bit lines[logic [33:0]], input string what);
    int wanted;
    foreach (l2.reads_of[address]) begin
      wanted = int'(sectors.exists(address)) + int'(lines.exists(address));
      if (l2.reads_of[address] != wanted)
        fail($sformatf("%s: L2 address %h read %0d times, expected %0d", what, {address, 6'b0},
                       l2.reads_of[address], wanted));
    end
    foreach (sectors[address])
      if (!l2.reads_of.exists(address))
        fail($sformatf("%s: sector %h never read", what, {address, 6'b0}));
    foreach (lines[address])
      if (!l2.reads_of.exists(address))
        fail($sformatf("%s: metadata line %h never read", what, {address, 6'b0}));
  endtask

  // Every active descriptor bit reaches an L2 read address. In the first 32
  // steps each descriptor walks a one through its bases with a one-block
  // surface, in the next 28 a one and then a zero through its sizes, with
  // bases far apart. Pitch takes every value in both parts. Pixel 0 samples
  // block 0 and pixel 1 the clamped far corner. Only the words that change
  // are written. The bench keeps only the surfaces of the current step, so
  // that no two of them share an address range.
  task automatic walk_sampling();
    descriptor_t  d;
    logic [111:0] request;
    bit           sectors[logic [33:0]];
    bit           lines[logic [33:0]];
    int           step;

    fast_fills();
    memory.delete();
    block_built.delete();
    for (int index = 0; index < 60; index++) begin
      invalidate("descriptor walk");
      l2.clear_counts();
      surfaces.delete();
      sectors.delete();
      lines.delete();
      for (int n = 0; n < 8; n++) begin
        if (index < 32) begin
          step          = index;
          d.data_base   = walk(step, 4 * n, 32);
          d.meta_base   = walk(step, 4 * n + 2, 32);
          d.width_m1    = 14'd7;
          d.height_m1   = 14'd7;
          d.pitch_shift = 4'(step + 3 * n);
        end
        else begin
          step          = (index < 46) ? index - 32 : index - 14;
          d.data_base   = 32'(n) << 28;
          d.meta_base   = 32'h8000_0000 | (32'(n) << 24);
          d.width_m1    = 14'(walk(step, n, 14));
          d.height_m1   = 14'(walk(step, n + 7, 14));
          d.pitch_shift = 4'(step + 3 * n);
        end
        d.enable = 1'b1;
        void'(add_surface_at(d.data_base, d.meta_base, int'(d.width_m1) + 1, int'(d.height_m1) + 1,
                             int'(d.pitch_shift), 3, CONTENT_RANDOM));
        if (index <= 32) begin
          write_register(8'(16 * n), d.data_base);
          write_register(8'(16 * n + 4), d.meta_base);
        end
        if (index == 0 || index >= 32)
          write_register(8'(16 * n + 8), {2'b00, d.height_m1, 2'b00, d.width_m1});
        write_register(8'(16 * n + 12), {d.enable, 27'd0, d.pitch_shift});
      end
      for (int n = 0; n < 8; n++) begin
        request = make_request(n, next_tag(), 2'b11, 1'b0, 1'b0, 1'b1, point_coordinate(n % 4, $urandom_range(255, 0)),
                               point_coordinate(n / 4, $urandom_range(255, 0)), point_coordinate(32000, 0),
                               point_coordinate(32000, $urandom_range(255, 0)));
        push_request(request);
        touched_by_kind(request, active_desc[n], sectors, lines);
      end
      wait_idle();
      check_walk_reads(sectors, lines, $sformatf("descriptor walk, step %0d", index));
    end
    $display("descriptor walk: 60 steps of 8 descriptors, every read address as the texels give it");
  endtask

  task automatic run_descriptors();
    int           a;
    int           b;
    int           c;
    int           e;
    int           stalled_serial;
    descriptor_t  d;
    logic [31:0]  value;
    logic [111:0] request;

    // Register map, shadows and strobes
    check_register(8'h80, 32'h0, "CONTROL after reset");
    check_register(8'h84, 32'h0, "STATUS after reset");
    check_register(8'h88, 32'h0, "unmapped");
    check_register(8'hFC, 32'h0, "unmapped");
    write_register(8'h90, 32'hFFFF_FFFF);
    check_register(8'h90, 32'h0, "unmapped after a write");
    for (int word = 0; word < 4; word++)
      write_register(8'(8'h70 + 4 * word), $urandom);
    write_register(8'h74, 32'hA5A5_A5A5, 4'b0101);
    write_register(8'h7B, 32'hFFFF_FFFF, 4'b1000);
    write_register(8'h61, 32'h1234_5678);
    check_shadows("shadow read-back");
    program_descriptor(7, '0);
    program_descriptor(6, '0);
    check_shadows("shadow read-back");

    a = add_surface(64, 64, 3, -1, CONTENT_RANDOM);
    b = add_surface(32, 32, 2, 3, CONTENT_RANDOM);
    c = add_surface(48, 40, 3, -1, CONTENT_CONSTANT, 32'h11223344);
    e = add_surface(96, 96, 4, -1, CONTENT_RANDOM);
    program_surface(0, a);
    program_surface(1, b);
    program_surface(2, c);

    // Rewrite under traffic: shadows first, commit later
    l2.latency_min = 5;
    l2.latency_max = 50;
    add_feed(0, 64, 64);
    add_feed(1, 64, 64);
    add_feed(2, 64, 64);
    feed_on = 1'b1;
    for (int i = 0; i < 14; i++) begin
      int n;
      int s;
      n = $urandom_range(2, 0);
      s = (i % 4 == 0) ? a : (i % 4 == 1) ? b : (i % 4 == 2) ? c : e;
      d = surface_descriptor(s);
      if (i % 3 == 1)
        d.width_m1 = 14'(surfaces[s].width / 2 - 1);
      write_register(8'(16 * n + 0), d.data_base);
      write_register(8'(16 * n + 4), d.meta_base);
      write_register(8'(16 * n + 8), {2'b00, d.height_m1, 2'b00, d.width_m1});
      wait_cycles($urandom_range(60, 0));
      write_register(8'(16 * n + 12), {d.enable, 27'd0, d.pitch_shift});
      if (i == 6) begin
        write_register(8'(16 * n + 15), 32'h0, 4'b1000);
        wait_cycles(40);
        write_register(8'(16 * n + 15), 32'h8000_0000, 4'b1000);
      end
      wait_cycles($urandom_range(80, 10));
    end
    wait_idle();

    // A request accepted behind stalled misses keeps its descriptor
    program_surface(3, e);
    invalidate("descriptors");
    l2.fill_pause = 1'b1;
    for (int i = 0; i < 6; i++)
      push_request(random_request(3, 96, 96, 0));
    wait_accepted(accepted_total + 6);
    wait_cycles(30);
    request = random_request(3, 96, 96, 0);
    push_request(request);
    stalled_serial = accepted_total + 1;
    wait_accepted(stalled_serial);
    if (l2.outstanding() == 0 || expected.size() < 2)
      fail("request not accepted behind stalled misses");
    program_surface(3, a);
    push_request(random_request(3, 64, 64, 0));
    wait_cycles(100);
    l2.fill_pause = 1'b0;
    wait_idle();

    // Requests waiting at a full port are taken after the commit
    l2.fill_pause = 1'b1;
    rsp_hold      = 1'b1;
    for (int i = 0; i < 200; i++)
      push_request(random_request(3, 64, 64, 0));
    wait_cycles(400);
    if (send_queue.size() == 0)
      fail("the request port took 200 requests with fills and results held");
    $display("descriptors: %0d requests accepted with fills and results held", expected.size());
    program_surface(3, e);
    l2.fill_pause = 1'b0;
    rsp_hold      = 1'b0;
    wait_idle();

    // Disabled descriptor at both phases of ctrl_clk
    d        = surface_descriptor(a);
    d.enable = 1'b0;
    program_descriptor(5, d);
    for (int phase = 0; phase < 2; phase++) begin
      write_register(8'h84, 32'h2);
      check_register(8'h84, 32'h0, "STATUS before a disabled read");
      request_phase = phase;
      push_request(random_request(5, 64, 64, 0));
      wait_results();
      request_phase = -1;
      if (accept_phase_log[$] != (phase == 0))
        fail($sformatf("disabled request accepted in ctrl_clk phase %0d, wanted %0d", !accept_phase_log[$], phase));
      check_register(8'h84, 32'h2, $sformatf("STATUS after a disabled read in ctrl_clk phase %0d", phase));
    end
    write_register(8'h84, 32'h2);
    check_register(8'h84, 32'h0, "STATUS after writing 1 to disabled_read");
    for (int i = 0; i < 8; i++)
      push_request(make_request(0, next_tag(), 2'b00, 1'b0, 1'b0, 1'b0, 24'h0, 24'h0, 24'h0, 24'h0));
    wait_idle();
    check_register(8'h84, 32'h0, "STATUS after requests with no pixel enabled");

    // A descriptor disabled under traffic
    feeds.delete();
    add_feed(0, 64, 64);
    add_feed(5, 64, 64);
    feed_on = 1'b1;
    wait_cycles(200);
    d        = surface_descriptor(a);
    d.enable = 1'b0;
    program_descriptor(0, d);
    wait_cycles(200);
    program_surface(5, a);
    wait_cycles(200);
    wait_idle();
    read_register(8'h84, value);
    if (!value[1])
      fail("STATUS.disabled_read not set by traffic on a disabled descriptor");
    write_register(8'h84, 32'h3);
    check_shadows("shadow read-back after traffic");

    // Walking one and zero through every word and every active bit
    walk_registers();
    walk_sampling();
  endtask

  // ==========================================================================
  // Run: invalidate
  // ==========================================================================

  task automatic run_invalidate();
    int           a;
    int           b;
    int           row;
    descriptor_t  d;
    bit           addresses[logic [33:0]];
    logic [111:0] warm[$];
    logic [31:0]  value;
    longint       write_cycle;
    longint       release_cycle;
    longint       first;
    int           index;

    a   = add_surface(128, 64, 4, -1, CONTENT_RANDOM);
    b   = add_surface(64, 64, 3, 3, CONTENT_RANDOM);
    row = add_surface(64, 8, 3, -1, CONTENT_RANDOM);
    program_surface(0, a);
    program_surface(1, b);
    program_surface(2, row);

    // Cache cleared: every sector and line read again once
    d = surface_descriptor(row);
    for (int i = 0; i < 24; i++) begin
      warm.push_back(random_request(2, 64, 8, 0));
      push_request(warm[i]);
    end
    wait_idle();
    invalidate("invalidate");
    l2.clear_counts();
    foreach (warm[i]) begin
      push_request(warm[i]);
      touched_addresses(warm[i], d, addresses);
    end
    wait_idle();
    check_read_once(addresses, "after invalidate");

    // Invalidate under traffic with misses outstanding
    l2.latency_min = 80;
    l2.latency_max = 200;
    add_surface_feed(0, a);
    add_surface_feed(1, b);
    feed_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(300);
      if (l2.outstanding() == 0)
        fail("no L2 read outstanding when the invalidate is written");
      write_register(8'h80, 32'h1);
      write_cycle = write_taken_cycle;
      read_register(8'h80, value);
      if (!value[0])
        fail("CONTROL.invalidate reads 0 while misses are outstanding");
      if (round == 1) begin
        write_register(8'h80, 32'h1);
        write_register(8'h80, 32'h0);
      end
      wait_invalidate_done(400, "invalidate under traffic");
      first = first_accept_from(write_cycle + 6);
      while (first < 0) begin
        @(negedge clk);
        first = first_accept_from(write_cycle + 6);
      end
      foreach (accept_log[i])
        if (accept_log[i] == first)
          index = i;
      if (accept_idle_log[index] < write_cycle)
        fail($sformatf("request accepted in cycle %0d after the invalidate of cycle %0d before L2 went idle", first,
                       write_cycle));
      $display("invalidate: written in cycle %0d, L2 idle by cycle %0d, next request in cycle %0d", write_cycle,
               accept_idle_log[index], first);
    end
    wait_cycles(200);
    check_register(8'h84, 32'h0, "STATUS after invalidates");

    // Writing 0 starts nothing
    write_register(8'h80, 32'h0);
    wait_cycles(100);
    check_register(8'h80, 32'h0, "CONTROL after writing 0");
    check_register(8'h84, 32'h0, "STATUS after writing 0 to CONTROL");

    // rst_n during an invalidate: it completes after the reset
    for (int round = 0; round < 3; round++) begin
      feed_on = 1'b1;
      wait_cycles(200);
      l2.fill_pause = (round != 2);
      write_register(8'h80, 32'h1);
      if (round < 2) begin
        read_register(8'h80, value);
        if (!value[0])
          fail("CONTROL.invalidate reads 0 while fills are held");
      end
      wait_cycles(round == 2 ? 1 : 40);
      pulse_core_reset(2, release_cycle);
      wait_cycles(30);
      l2.fill_pause = 1'b0;
      wait_invalidate_done(400, "invalidate across rst_n");
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int a;
    int hits;
    int big;
    int raw;
    int stopped;

    a    = add_surface(128, 128, 4, -1, CONTENT_RANDOM);
    hits = add_surface(64, 32, 3, 0, CONTENT_RANDOM);
    big  = add_surface(1024, 512, 7, -1, CONTENT_RANDOM);
    program_surface(0, a);
    program_surface(1, hits);
    program_surface(2, big);
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 8; bx++)
        push_request(block_request(1, bx, by, 1'b0));
    wait_idle();

    // Result port patterns
    add_surface_feed(0, a);
    add_feed(1, 64, 32, 0);
    feed_on = 1'b1;
    rsp_ready_pct = 30;
    wait_cycles(1200);
    rsp_ready_pct = 100;
    rsp_pattern   = 1;
    wait_cycles(800);
    rsp_pattern   = 2;
    wait_cycles(800);
    rsp_pattern   = 0;
    for (int i = 0; i < 4; i++) begin
      rsp_hold = 1'b1;
      wait_cycles(150);
      rsp_hold = 1'b0;
      wait_cycles(8);
    end

    // Hold results until the request port stops
    rsp_hold = 1'b1;
    stopped  = 0;
    for (int i = 0; i < 2000 && stopped < 100; i++) begin
      @(negedge clk);
      stopped = (sh_req_valid && !sh_req_ready) ? stopped + 1 : 0;
    end
    if (stopped < 100)
      fail("request port kept accepting with results held for 2000 cycles");
    $display("backpressure: port stopped with %0d results waiting", expected.size());
    rsp_hold = 1'b0;
    wait_idle();

    // Long fill stream against hits
    feeds.delete();
    add_surface_feed(2, big, 0);
    add_feed(1, 64, 32, 0);
    l2.latency_min  = 1;
    l2.latency_max  = 4;
    l2.fill_gap_pct = 0;
    l2.beat_gap_pct = 0;
    feed_on = 1'b1;
    wait_accepted(accepted_total + 1500);
    wait_idle();

    // L2 read port closed for long stretches
    feeds.delete();
    add_surface_feed(0, a);
    add_surface_feed(2, big, 0);
    l2.latency_min = 10;
    l2.latency_max = 60;
    feed_on = 1'b1;
    for (int i = 0; i < 5; i++) begin
      l2.ready_block = 1'b1;
      wait_cycles(300);
      l2.ready_block = 1'b0;
      wait_cycles(40);
    end
    wait_idle();

    // Pending FIFO full: one-pass misses to distinct sectors, no more than
    // four in a set, with every fill held, then the fills in random order
    raw = add_surface(1024, 16, 7, 3, CONTENT_RANDOM);
    program_surface(3, raw);
    invalidate("pending FIFO");
    feeds.delete();
    fast_fills();
    push_request(sector_request(3, raw, 0, 0));
    wait_idle();
    l2.clear_counts();
    l2.fill_pause = 1'b1;
    for (int i = 0; i < 200; i++)
      push_request(sector_request(3, raw, 1 + i / 4, i % 4));
    stopped = 0;
    for (int i = 0; i < 3000 && stopped < 200; i++) begin
      @(negedge clk);
      stopped = (sh_req_valid && !sh_req_ready) ? stopped + 1 : 0;
    end
    if (stopped < 200)
      fail("pending FIFO: request port kept accepting with every fill held");
    $display("pending FIFO: %0d sector reads outstanding (at most %0d), %0d requests accepted and %0d waiting",
             l2.sector_outstanding(), l2.sector_outstanding_max, expected.size(), send_queue.size());
    if (l2.sector_outstanding() != 128 || l2.sector_outstanding_max != 128)
      fail($sformatf("pending FIFO: %0d sector reads outstanding with every fill held, at most %0d, not 128",
                     l2.sector_outstanding(), l2.sector_outstanding_max));
    l2.fill_gap_pct = 20;
    l2.beat_gap_pct = 20;
    l2.fill_pause   = 1'b0;
    wait_idle();
    if (l2.read_total != 200)
      fail($sformatf("pending FIFO: %0d L2 reads for 200 distinct sectors", l2.read_total));
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    int          a;
    int          hits;
    longint      release_cycle;

    a    = add_surface(128, 128, 4, -1, CONTENT_RANDOM);
    hits = add_surface(64, 32, 3, 0, CONTENT_RANDOM);
    program_surface(0, a);
    program_surface(1, hits);
    add_surface_feed(0, a);
    add_feed(1, 64, 32, 0);
    l2.latency_min = 10;
    l2.latency_max = 80;
    rsp_ready_pct  = 80;

    for (int round = 0; round < 8; round++) begin
      feed_on = 1'b1;
      wait_cycles($urandom_range(500, 150));

      // Results held, or a fill half delivered with reads outstanding
      if (round % 4 == 2) begin
        rsp_hold = 1'b1;
        wait_cycles(60);
      end
      if (round % 2 == 1) begin
        l2.second_beat_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
        while (!(l2.second_beat_held && l2.outstanding() >= 2))
          @(negedge clk);
      end
      if (round == 3)
        fork
          check_register(8'h00, shadow[0][0], "AXI4-Lite read across rst_n");
        join_none

      @(negedge clk);
      core_reset_start   = cycle + 1;
      core_reset_end     = core_reset_start + 2;
      request_not_before = core_reset_end;
      if (send_queue.size() == 0)
        push_request(random_request(0, 128, 128, 2));
      if (round % 2 == 1)
        l2.second_beat_not_before = core_reset_end;
      release_cycle = core_reset_end;
      wait_until_cycle(release_cycle);
      rsp_hold = 1'b0;

      check_first_accept(release_cycle, release_cycle + 1, "rst_n");
      while (round % 2 == 1 && l2.first_beat_from(release_cycle) < 0 && cycle < release_cycle + 100)
        @(negedge clk);
      if (round % 2 == 1 && l2.first_beat_from(release_cycle) != release_cycle + 1)
        fail($sformatf("held fill beat taken in cycle %0d after rst_n, the port runs from cycle %0d",
                       l2.first_beat_from(release_cycle), release_cycle + 1));
    end
    reset_sequences(a, hits);
    wait_idle();
  endtask

  // rst_n low for two cycles from the next cycle. A held second beat is
  // offered from beat_delay cycles after the pin rises.
  task automatic reset_now(int beat_delay, output longint release_cycle);
    @(negedge clk);
    core_reset_start          = cycle + 1;
    core_reset_end            = core_reset_start + 2;
    request_not_before        = core_reset_end;
    release_cycle             = core_reset_end;
    l2.second_beat_not_before = core_reset_end + beat_delay;
    wait_until_cycle(core_reset_end);
  endtask

  task automatic wait_beat_held(bit line, string what);
    longint limit;
    limit = cycle + 500;
    while (!l2.second_beat_held && cycle < limit)
      @(negedge clk);
    if (!l2.second_beat_held)
      fail($sformatf("%s: no fill held after its first beat", what));
    else if ((l2.current.id >= 8'd128) != line)
      fail($sformatf("%s: the held fill has id %0d", what, l2.current.id));
    request_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // The stale beat is taken, and dropped, as soon as it is offered
  task automatic check_stale_beat(longint release_cycle, int beat_delay, string what);
    longint wanted;
    wanted = release_cycle + ((beat_delay > 1) ? beat_delay : 1);
    while (l2.first_beat_from(release_cycle) < 0 && cycle < wanted + 100)
      @(negedge clk);
    if (l2.first_beat_from(release_cycle) != wanted)
      fail($sformatf("%s: stale beat taken in cycle %0d, offered from cycle %0d", what,
                     l2.first_beat_from(release_cycle), wanted));
  endtask

  task automatic reset_sequences(int a, int hits);
    longint       release_cycle;
    logic [111:0] request;
    logic [33:0]  sector;
    int           old_id;

    feeds.delete();
    wait_idle();
    fast_fills();

    // Metadata fill cut by rst_n after beat 0. Beat 1 comes in the first
    // cycle after the reset, or 30 cycles later while a request for another
    // line has taken the line index again.
    for (int variant = 0; variant < 2; variant++) begin
      reset_now(0, release_cycle);
      wait_cycles(4);
      l2.second_beat_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      push_request(block_request(0, 2, 3, 1'b1));
      wait_beat_held(1'b1, "metadata fill across rst_n");
      push_request((variant == 0) ? block_request(0, 5, 1, 1'b1) : block_request(1, 3, 2, 1'b1));
      reset_now((variant == 0) ? 0 : 30, release_cycle);
      check_stale_beat(release_cycle, (variant == 0) ? 0 : 30, "metadata fill across rst_n");
      wait_idle();
    end

    // Sector fill cut by rst_n after beat 0. In the second variant empty
    // passes wait at the pending FIFO head, behind a full result queue, when
    // the stale beat arrives.
    for (int variant = 0; variant < 2; variant++) begin
      reset_now(0, release_cycle);
      wait_cycles(4);
      push_request(block_request(1, 0, 0, 1'b0));
      wait_idle();
      l2.second_beat_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      request = block_request(1, 1, 2, 1'b0);
      push_request(request);
      wait_beat_held(1'b0, "sector fill across rst_n");
      if (variant == 1) begin
        rsp_hold = 1'b1;
        for (int i = 0; i < 14; i++)
          push_request(make_request(1, next_tag(), 2'b00, 1'b0, 1'b0, 1'b0, 24'h0, 24'h0, 24'h0, 24'h0));
      end
      push_request(request);
      push_request(request);
      reset_now((variant == 0) ? 0 : 25, release_cycle);
      check_stale_beat(release_cycle, (variant == 0) ? 0 : 25, "sector fill across rst_n");
      rsp_hold = 1'b0;
      wait_idle();
    end

    // A sector read taken with no beat returned, then rst_n and a new miss
    // that takes the same pending FIFO slot while the old fill is held
    reset_now(0, release_cycle);
    wait_cycles(4);
    request = block_request(1, 2, 1, 1'b0);
    sector  = {surfaces[hits].data_base + 32'd10, 2'b00};
    l2.clear_counts();
    l2.hold_of[sector] = 1'b1;
    push_request(request);
    while (!l2.reads_of.exists(sector) && cycle < release_cycle + 500)
      @(negedge clk);
    old_id = -1;
    foreach (l2.waiting[i])
      if (l2.waiting[i].address == sector)
        old_id = l2.waiting[i].id;
    if (old_id < 0)
      fail("read outstanding across rst_n: the sector read was not taken");
    request_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    push_request(block_request(1, 5, 3, 1'b0));
    push_request(request);
    reset_now(0, release_cycle);
    wait_until_cycle(release_cycle + 60);
    l2.hold_of.delete(sector);
    wait_idle();
    $display("read outstanding across rst_n: read id %0d filled 60 cycles after the reset", old_id);
  endtask

  // ==========================================================================
  // Run: reset_ctrl
  // ==========================================================================

  task automatic axi_traffic();
    logic [31:0] value;
    bit          done;
    while (axi_traffic_on) begin
      if ($urandom_range(1, 0))
        axi_write(8'(8'h60 + 4 * $urandom_range(3, 0)), $urandom, 4'(1 + $urandom_range(14, 0)), done);
      else
        axi_read(8'(8'h60 + 4 * $urandom_range(3, 0)), value, done);
      wait_cycles($urandom_range(6, 0));
    end
  endtask

  task automatic write_after_reset(logic [7:0] address, logic [31:0] data, string what);
    bit done;
    axi_write(address, data, 4'hF, done);
    if (!done)
      fail($sformatf("AXI4-Lite write in the first cycle after %s cut off", what));
    late_write_pending = 1'b0;
  endtask

  // A commit that a ctrl_rst_n may cut off. Once the reset is scheduled no
  // further word is written, because after it the shadows hold zero.
  task automatic commit_across_reset(int n, int s);
    logic [31:0] words[3];
    longint      started;
    bit          done;
    words   = '{surfaces[s].data_base, surfaces[s].meta_base, {1'b1, 27'd0, 4'(surfaces[s].pitch_shift)}};
    started = ctrl_reset_start;
    for (int word = 0; word < 3; word++) begin
      if (ctrl_reset_start != started)
        return;
      axi_write(8'(16 * n + ((word == 2) ? 12 : 4 * word)), words[word], 4'hF, done);
    end
  endtask

  task automatic run_reset_ctrl();
    int          a;
    int          b;
    longint      release_cycle;
    logic [31:0] value;

    a = add_surface(128, 128, 4, -1, CONTENT_RANDOM);
    b = add_surface(64, 64, 3, -1, CONTENT_RANDOM);
    l2.latency_min = 10;
    l2.latency_max = 100;

    for (int round = 0; round < 4; round++) begin
      program_surface(0, a);
      program_surface(1, b);
      feeds.delete();
      add_surface_feed(0, a);
      add_surface_feed(1, b);
      feed_on        = 1'b1;
      axi_traffic_on = 1'b1;
      fork
        axi_traffic();
      join_none
      wait_cycles($urandom_range(400, 100));
      if (round == 2)
        fork
          commit_across_reset(1, a);
        join_none
      wait_cycles($urandom_range(12, 0));

      axi_traffic_on = 1'b0;
      pulse_ctrl_reset(2, release_cycle);
      late_write_pending = 1'b1;
      fork
        write_after_reset(8'h40, 32'hCAFE_0000 | 32'(round), "ctrl_rst_n");
      join_none
      check_first_accept(release_cycle, release_cycle + 2, "ctrl_rst_n");
      feed_on = 1'b0;
      while (late_write_pending || axi_write_busy || axi_read_busy || write_commands.size() > 0
             || read_commands.size() > 0)
        @(negedge clk);
      wait_results();
      check_shadows("registers after ctrl_rst_n");
      check_register(8'h80, 32'h0, "CONTROL after ctrl_rst_n");
      read_register(8'h84, value);
      if (value[0])
        fail("STATUS.invalidate_done set after ctrl_rst_n");
      write_register(8'h84, 32'h3);
    end
    withdrawn_invalidate(a);
    program_surface(0, a);
    program_surface(1, b);
    feed_on = 1'b1;
    wait_cycles(400);
    wait_idle();
  endtask

  // ctrl_rst_n while an invalidate waits for held fills. The port is closed
  // by the invalidate, so the reset is given without quiet_request_port.
  task automatic withdrawn_invalidate(int s);
    logic [31:0] value;
    longint      limit;

    program_surface(0, s);
    invalidate("withdrawn invalidate");
    feeds.delete();
    add_surface_feed(0, s);
    l2.fill_pause = 1'b1;
    feed_on       = 1'b1;
    limit         = cycle + 2000;
    while (l2.outstanding() < 4 && cycle < limit)
      @(negedge clk);
    feed_on = 1'b0;
    if (l2.outstanding() == 0)
      fail("withdrawn invalidate: no L2 read outstanding before the invalidate");

    write_register(8'h80, 32'h1);
    read_register(8'h80, value);
    if (!value[0])
      fail("withdrawn invalidate: CONTROL.invalidate reads 0 with fills held");
    wait_cycles(20);
    if (sh_req_ready)
      fail("withdrawn invalidate: sh_req_ready high while the invalidate drains");

    ctrl_drive_point();
    ctrl_reset_start = cycle + 2;
    ctrl_reset_end   = ctrl_reset_start + 4;
    wait_until_cycle(ctrl_reset_end + 4);

    // Requests left in the queue read disabled descriptors, so only
    // invalidate_done is judged
    check_register(8'h80, 32'h0, "CONTROL after a reset during an invalidate");
    read_register(8'h84, value);
    if (value[0])
      fail("withdrawn invalidate: STATUS.invalidate_done set by the reset");
    l2.fill_pause = 1'b0;
    wait_idle();
    wait_cycles(40);
    read_register(8'h84, value);
    if (value[0])
      fail("withdrawn invalidate: STATUS.invalidate_done set once the fills arrived");
    write_register(8'h84, 32'h2);

    // Written again after the reset, the invalidate runs to done
    program_surface(0, s);
    push_request(random_request(0, surfaces[s].width, surfaces[s].height, 0));
    wait_idle();
    invalidate("invalidate after a withdrawn one");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  task automatic run_reset_both();
    int          a;
    int          b;
    int          offsets[4];
    longint      core_release;
    longint      ctrl_release;

    a = add_surface(128, 128, 4, -1, CONTENT_RANDOM);
    b = add_surface(64, 64, 3, 3, CONTENT_RANDOM);
    offsets = '{0, 1, -1, 0};
    l2.latency_min = 10;
    l2.latency_max = 100;

    for (int round = 0; round < 4; round++) begin
      program_surface(0, a);
      program_surface(1, b);
      feeds.delete();
      add_surface_feed(0, a);
      add_surface_feed(1, b);
      feed_on       = 1'b1;
      rsp_ready_pct = 50 + 15 * round;
      wait_cycles($urandom_range(500, 100));

      // The L2 port must be idle: reads wait, fills drain
      l2.ready_block = 1'b1;
      while (!l2.idle())
        @(negedge clk);
      wait_cycles($urandom_range(8, 0));

      ctrl_drive_point();
      ctrl_reset_start   = cycle + 2;
      ctrl_reset_end     = ctrl_reset_start + 4;
      core_reset_start   = ctrl_reset_start + offsets[round];
      core_reset_end     = ctrl_reset_end + offsets[round] + ((round == 3) ? 1 : 0);
      core_release       = core_reset_end;
      ctrl_release       = ctrl_reset_end;
      request_not_before = (core_release > ctrl_release) ? core_release : ctrl_release;
      if (send_queue.size() == 0)
        push_request(random_request(0, 128, 128, 2));
      wait_until_cycle(core_reset_start + 1);
      if (!l2.idle())
        fail("bench: L2 port not idle at the power-on reset");
      l2.ready_block = 1'b0;
      late_write_pending = 1'b1;
      fork
        write_after_reset(8'h00, surfaces[a].data_base, "both resets");
      join_none
      check_first_accept(request_not_before,
                         (core_release + 1 > ctrl_release + 2) ? core_release + 1 : ctrl_release + 2,
                         $sformatf("both resets, rst_n offset %0d", offsets[round]));
      feed_on = 1'b0;
      while (late_write_pending)
        @(negedge clk);
      wait_results();
      check_register(8'h04, 32'h0, "DESC_META after power-on");
      check_register(8'h0C, 32'h0, "DESC_CTRL after power-on");
      check_register(8'h80, 32'h0, "CONTROL after power-on");
      write_register(8'h84, 32'h3);
    end
    program_surface(0, a);
    program_surface(1, b);
    feed_on = 1'b1;
    wait_cycles(600);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int          s[5];
    int          assigned[8];
    descriptor_t d;
    logic [31:0] value;

    s[0] = add_surface(256, 128, 5, -1, CONTENT_RANDOM);
    s[1] = add_surface(64, 64, 3, 3, CONTENT_RANDOM);
    s[2] = add_surface(72, 40, 4, -1, CONTENT_CONSTANT, $urandom);
    s[3] = add_surface(128, 64, 4, 1, CONTENT_SWEEP);
    s[4] = add_surface(2048, 32, 8, -1, CONTENT_RANDOM);
    for (int n = 0; n < 8; n++) begin
      assigned[n] = s[n % 5];
      d = surface_descriptor(assigned[n]);
      d.enable = (n != 6);
      program_descriptor(n, d);
      add_surface_feed(n, assigned[n], $urandom_range(12, 0));
    end

    for (int phase = 0; phase < 12; phase++) begin
      l2.latency_min  = $urandom_range(20, 1);
      l2.latency_max  = l2.latency_min + $urandom_range(150, 0);
      l2.ready_pct    = $urandom_range(100, 30);
      l2.fill_gap_pct = $urandom_range(40, 0);
      l2.beat_gap_pct = $urandom_range(40, 0);
      rsp_ready_pct   = $urandom_range(100, 20);
      request_pct     = $urandom_range(100, 30);
      feed_on         = 1'b1;
      wait_cycles($urandom_range(700, 200));
      case ($urandom_range(3, 0))
        0: begin
          int n;
          n        = $urandom_range(7, 0);
          assigned[n] = s[$urandom_range(4, 0)];
          d        = surface_descriptor(assigned[n]);
          d.enable = $urandom_range(5, 0) != 0;
          program_descriptor(n, d);
        end
        1: begin
          write_register(8'h80, 32'h1);
          wait_invalidate_done(600, "random");
        end
        2: begin
          logic [7:0] address;
          for (int n = 0; n < 8; n++) begin
            address = 8'(16 * n + 4 * $urandom_range(3, 0));
            check_register(address, register_model(address), "shadow read-back");
          end
        end
        default: begin
          read_register(8'h84, value);
          write_register(8'h84, value);
        end
      endcase
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run stands in its own process, which keeps the simulator's code for
  // any one process small enough to compile quickly.
  initial begin : start_workload
    wait_run("workload");
    run_workload();
    run_finished = 1'b1;
  end

  initial begin : start_multipass
    wait_run("multipass");
    run_multipass();
    if (stream_name == "hits")
      run_hit_streams();
    run_finished = 1'b1;
  end

  initial begin : start_misses
    wait_run("misses");
    run_misses();
    if (stream_name == "empty_pass")
      run_empty_pass_stream();
    run_finished = 1'b1;
  end

  initial begin : start_format
    wait_run("format");
    run_format();
    run_finished = 1'b1;
  end

  initial begin : start_edges
    wait_run("edges");
    run_edges();
    run_finished = 1'b1;
  end

  initial begin : start_descriptors
    wait_run("descriptors");
    run_descriptors();
    run_finished = 1'b1;
  end

  initial begin : start_invalidate
    wait_run("invalidate");
    run_invalidate();
    run_finished = 1'b1;
  end

  initial begin : start_backpressure
    wait_run("backpressure");
    run_backpressure();
    run_finished = 1'b1;
  end

  initial begin : start_reset_core
    wait_run("reset_core");
    run_reset_core();
    run_finished = 1'b1;
  end

  initial begin : start_reset_ctrl
    wait_run("reset_ctrl");
    run_reset_ctrl();
    run_finished = 1'b1;
  end

  initial begin : start_reset_both
    wait_run("reset_both");
    run_reset_both();
    run_finished = 1'b1;
  end

  initial begin : start_random
    wait_run("random");
    run_random();
    run_finished = 1'b1;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic wait_run(string name);
    do
      @(negedge clk);
    while (!(run_started && test_name == name));
  endtask

  initial begin : main
    bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("stream=%s", stream_name))
      stream_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns, %0d decode lanes", test_name, seed, period_ns, DECODE_LANES);
    clocks_on = 1'b1;

    // Power-on reset: both pins low from time 0
    wait_until_cycle(5);
    judge = 1'b1;
    wait_until_cycle(ctrl_reset_end + 2);

    if (!(test_name inside {"workload", "multipass", "misses", "format", "edges", "descriptors", "invalidate",
                            "backpressure", "reset_core", "reset_ctrl", "reset_both", "random"}))
      fail($sformatf("unknown run %s", test_name));
    else if (!(stream_name == "" || (test_name == "misses" && stream_name == "empty_pass")
               || (test_name == "multipass" && stream_name == "hits")))
      fail($sformatf("unknown stream %s for run %s", stream_name, test_name));
    else begin
      run_started = 1'b1;
      while (!run_finished)
        @(negedge clk);
    end

    wait_idle();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d requests, %0d results, %0d L2 reads", test_name, accepted_total, returned_total,
             l2.read_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
