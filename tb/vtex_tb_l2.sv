// ============================================================================
// vtex_tb_l2.sv    L2 model of the bench, reads and fills
// ============================================================================

`timescale 1ns/1ps

module vtex_tb_l2
  import vtex_tb_pkg::*;
(
  input  logic          clk,
  input  logic          judge,
  input  logic          core_open,
  input  longint        cycle,

  input  logic          l2_rd_valid,
  output logic          l2_rd_ready,
  input  logic [39:0]   l2_rd_addr,
  input  logic [7:0]    l2_rd_id,
  output logic          l2_fill_valid,
  input  logic          l2_fill_ready,
  output logic [255:0]  l2_fill_data,
  output logic [7:0]    l2_fill_id
);

  typedef struct {
    logic [7:0]  id;
    logic [33:0] address;
    sector_t     data;
    longint      due;
    bit          before_reset;
    int          record;
  } read_t;

  typedef struct {
    logic [7:0]  id;
    logic [33:0] address;
    longint      read_cycle;
    longint      last_beat_cycle;
  } fill_record_t;

  // ==========================================================================
  // Settings, changed by the runs
  // ==========================================================================

  int          ready_pct;
  bit          ready_block;
  int          latency_min;
  int          latency_max;
  int          fill_gap_pct;
  int          beat_gap_pct;
  bit          fill_pause;
  longint      second_beat_not_before;
  bit          hold_of[logic [33:0]];

  // ==========================================================================
  // State
  // ==========================================================================

  read_t       waiting[$];
  read_t       current;
  bit          current_valid;
  bit          current_beat;
  bit          beat_taken;
  bit          draining;
  bit          second_beat_held;
  bit          outstanding_id[256];
  int          reads_of[logic [33:0]];
  int          read_total;
  int          meta_read_total;
  int          sector_outstanding_max;
  longint      beat_log[$];

  // Every read taken, with the cycle of its second beat once taken (else -1)
  fill_record_t fill_records[$];

  function automatic void clear_settings();
    ready_pct        = 100;
    ready_block      = 1'b0;
    latency_min      = 8;
    latency_max      = 40;
    fill_gap_pct     = 0;
    beat_gap_pct     = 0;
    fill_pause             = 1'b0;
    second_beat_not_before = 0;
    hold_of.delete();
  endfunction

  function automatic void clear_counts();
    reads_of.delete();
    read_total             = 0;
    meta_read_total        = 0;
    sector_outstanding_max = 0;
  endfunction

  function automatic int outstanding();
    return waiting.size() + (current_valid ? 1 : 0);
  endfunction

  function automatic int sector_outstanding();
    int count;
    count = (current_valid && current.id < 8'd128) ? 1 : 0;
    foreach (waiting[i])
      if (waiting[i].id < 8'd128)
        count++;
    return count;
  endfunction

  // A read of the same kind and address, made since the last core reset,
  // that has not delivered its second beat. A sector and a metadata line
  // may share an address, since they live in different caches.
  function automatic bit read_open(logic [33:0] address, bit line);
    if (current_valid && !current.before_reset && current.address == address && (current.id >= 8'd128) == line)
      return 1'b1;
    foreach (waiting[i])
      if (!waiting[i].before_reset && waiting[i].address == address && (waiting[i].id >= 8'd128) == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // First fill beat taken at or after a cycle, -1 when none
  function automatic longint first_beat_from(longint from);
    foreach (beat_log[i])
      if (beat_log[i] >= from)
        return beat_log[i];
    return -1;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && !current_valid;
  endfunction

  function automatic int old_reads();
    int count;
    count = (current_valid && current.before_reset) ? 1 : 0;
    foreach (waiting[i])
      if (waiting[i].before_reset)
        count++;
    return count;
  endfunction

  initial begin
    clear_settings();
    clear_counts();
    waiting.delete();
    current_valid  = 1'b0;
    current_beat   = 1'b0;
    beat_taken     = 1'b0;
    draining         = 1'b0;
    second_beat_held = 1'b0;
    beat_log.delete();
    fill_records.delete();
    foreach (outstanding_id[i])
      outstanding_id[i] = 1'b0;
    l2_rd_ready    = 1'b0;
    l2_fill_valid  = 1'b0;
    l2_fill_data   = '0;
    l2_fill_id     = '0;
  end

  // ==========================================================================
  // Read checks
  // ==========================================================================

  function automatic void take_read();
    read_t       read;
    int          s;
    int unsigned index;
    sector_t     line;
    logic [33:0] line_addr;

    read.id           = l2_rd_id;
    read.address      = l2_rd_addr[39:6];
    read.before_reset = 1'b0;

    if (old_reads() != 0)
      fail($sformatf("L2 read id %0d at cycle %0d while %0d reads made before the core reset are outstanding",
                     l2_rd_id, cycle, old_reads()));

    // A sector or line is never loaded twice at once
    if (read_open(read.address, l2_rd_id >= 8'd128))
      fail($sformatf("L2 read id %0d address %h at cycle %0d while a read of the same address is outstanding",
                     l2_rd_id, l2_rd_addr, cycle));

    if (l2_rd_id < 8'd128) begin
      s = owner_of_sector(read.address, index);
      if (s < 0)
        fail($sformatf("L2 read id %0d address %h lies in no surface's data", l2_rd_id, l2_rd_addr));
      else begin
        line_addr = {surfaces[s].meta_base, 2'b00} + 34'(index >> 8);
        line      = read_sector(line_addr);
        if (int'(read.address[1:0]) > int'(line[2*index[7:0] +: 2]))
          fail($sformatf("L2 read id %0d address %h is sector %0d of a block with code %0d", l2_rd_id, l2_rd_addr,
                         read.address[1:0], line[2*index[7:0] +: 2]));
      end
    end
    else if (l2_rd_id < 8'd144) begin
      s = owner_of_line(read.address, index);
      if (s < 0)
        fail($sformatf("L2 read id %0d address %h lies in no surface's metadata", l2_rd_id, l2_rd_addr));
      meta_read_total++;
    end
    else
      fail($sformatf("L2 read id %0d is neither a sector slot nor a metadata line", l2_rd_id));

    read.data   = read_sector(read.address);
    read.due    = cycle + longint'($urandom_range(latency_max, latency_min));
    read.record = fill_records.size();
    fill_records.push_back('{id: read.id, address: read.address, read_cycle: cycle, last_beat_cycle: -1});
    waiting.push_back(read);
    read_total++;
    if (sector_outstanding() > sector_outstanding_max)
      sector_outstanding_max = sector_outstanding();
    if (reads_of.exists(read.address))
      reads_of[read.address]++;
    else
      reads_of[read.address] = 1;
  endfunction

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // outstanding_id changes only by nonblocking assignment, so the assertion
  // sees the IDs outstanding before the edge.
  l2_id_unique: assert property (@(posedge clk) disable iff (!judge)
    l2_rd_valid && l2_rd_ready |-> !outstanding_id[l2_rd_id])
    else fail($sformatf("L2 read id %0d reused while outstanding, cycle %0d", l2_rd_id, cycle));

  l2_address_aligned: assert property (@(posedge clk) disable iff (!judge)
    l2_rd_valid |-> l2_rd_addr[5:0] == 6'd0)
    else fail($sformatf("L2 read address %h not 64-byte aligned, cycle %0d", l2_rd_addr, cycle));

  // ==========================================================================
  // Transfers at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    if (judge) begin
      if (core_open && l2_rd_valid && old_reads() != 0)
        fail($sformatf("l2_rd_valid high in cycle %0d while %0d reads made before the core reset are outstanding",
                       cycle, old_reads()));
      if (!core_open) begin
        foreach (waiting[i])
          waiting[i].before_reset = 1'b1;
        current.before_reset = 1'b1;
      end
      if (l2_rd_valid && l2_rd_ready) begin
        take_read();
        outstanding_id[l2_rd_id] <= 1'b1;
      end
      if (l2_fill_valid && l2_fill_ready) begin
        beat_taken = 1'b1;
        beat_log.push_back(cycle);
        if (current_beat)
          fill_records[current.record].last_beat_cycle = cycle;
      end
    end
    draining <= old_reads() != 0;
  end

  // ==========================================================================
  // Drive at the falling edge
  // ==========================================================================

  function automatic void present_beat();
    l2_fill_valid = 1'b1;
    l2_fill_id    = current.id;
    l2_fill_data  = current_beat ? current.data[511:256] : current.data[255:0];
  endfunction

  function automatic void start_fill();
    int due[$];
    int pick;
    foreach (waiting[i])
      if (waiting[i].due <= cycle && !hold_of.exists(waiting[i].address))
        due.push_back(i);
    if (due.size() == 0)
      return;
    pick = due[$urandom_range(due.size() - 1, 0)];
    current       = waiting[pick];
    current_valid = 1'b1;
    current_beat  = 1'b0;
    waiting.delete(pick);
    present_beat();
  endfunction

  always @(negedge clk) begin
    l2_rd_ready = judge && !ready_block && ($urandom_range(99, 0) < ready_pct);

    if (beat_taken) begin
      beat_taken    = 1'b0;
      l2_fill_valid = 1'b0;
      if (!current_beat)
        current_beat = 1'b1;
      else begin
        outstanding_id[current.id] <= 1'b0;
        current_valid               = 1'b0;
      end
    end

    if (judge && current_valid && !l2_fill_valid && !(current_beat && cycle < second_beat_not_before)
        && $urandom_range(99, 0) >= beat_gap_pct)
      present_beat();

    if (judge && !current_valid && !fill_pause && $urandom_range(99, 0) >= fill_gap_pct)
      start_fill();

    second_beat_held = current_valid && current_beat && !l2_fill_valid && cycle < second_beat_not_before;

    if (!l2_fill_valid) begin
      l2_fill_id   = 8'($urandom);
      l2_fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
