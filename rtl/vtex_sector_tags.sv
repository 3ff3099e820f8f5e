// ============================================================================
// vtex_sector_tags.sv    Sector tag compare, way allocation and miss table
// ============================================================================

module vtex_sector_tags
  import vtex_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           use_rst_n,
  input  logic           miss_rst_n,
  input  logic           scan_en,
  input  logic           invalidate_clear,

  // Sector passes from the metadata cache
  input  logic           in_valid,
  output logic           in_load,
  input  sector_pass_t   in_pass,

  // Pending FIFO
  output logic           out_valid,
  output logic           out_stage_valid,
  output pending_pass_t  out_pass,
  output logic           out_line_valid,
  input  logic           fifo_space,
  input  logic [7:0]     write_seq,
  input  logic [7:0]     retire_seq,
  input  logic [7:0]     head_row,
  output logic           head_line_valid,

  // L2 data reads and fills
  output logic           read_valid,
  input  logic           read_ready,
  output logic [6:0]     read_id,
  output logic [33:0]    read_addr,
  input  logic [15:0]    fill_select_high,
  input  logic [7:0]     fill_select_low,
  output logic [7:0]     fill_row,
  input  logic           fill_done,

  output logic           idle
);

  localparam int SETS        = 64;
  localparam int WAYS        = 4;
  localparam int LINES       = SETS * WAYS;
  localparam int QUEUE_BITS  = $clog2(MISS_DEPTH);

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  logic             stage_valid;
  logic             stage_first;
  logic             stage_done;
  logic             stage_clk;
  sector_pass_t     stage_pass;
  logic [SETS-1:0]  stage_set_select;
  logic [5:0]       stage_set;
  logic [27:0]      stage_tag;

  vtex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The set is also kept one-hot, so that the state lookups below are a
  // single AND-OR tree instead of a decoded 64-way mux. The block bits of
  // the set come from a register in the metadata cache and the sector bits
  // from its metadata read, so the sector enters the decode last.
  logic [15:0]  block_select;
  logic [3:0]   sector_select;

  assign block_select  = 16'(1) << in_pass.sector_addr[5:2];
  assign sector_select = 4'(1) << in_pass.sector_addr[1:0];

  always_ff @(posedge stage_clk) begin
    stage_pass <= in_pass;
    for (int block = 0; block < 16; block++) begin
      for (int sector = 0; sector < 4; sector++) begin
        stage_set_select[4 * block + sector] <= block_select[block] & sector_select[sector];
      end
    end
  end

  assign stage_set = stage_pass.sector_addr[5:0];
  assign stage_tag = stage_pass.sector_addr[33:6];

  // --------------------------------------------------------------------------
  // Tag write register
  // --------------------------------------------------------------------------

  logic             allocate;
  logic [1:0]       victim_way;
  logic [WAYS-1:0]  victim_select;
  logic             tag_write_valid;
  logic             tag_write_clk;
  logic [5:0]       tag_write_set;
  logic [1:0]       tag_write_way;
  logic [27:0]      tag_write_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_valid <= 1'b0;
    end else begin
      tag_write_valid <= allocate;
    end
  end

  vtex_clock_gate u_tag_write_gate (
    .clk         (clk),
    .enable      (allocate | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_write_clk)
  );

  always_ff @(posedge tag_write_clk) begin
    tag_write_set <= stage_set;
    tag_write_way <= victim_way;
    tag_write_tag <= stage_tag;
  end

  // --------------------------------------------------------------------------
  // Tag macros, one per way
  // --------------------------------------------------------------------------

  (* keep *) logic        load_open;
  logic                   load_first;
  logic                   tag_read;
  logic [WAYS-1:0][27:0]  tag_read_data;

  // The macros read whenever the offered pass may be taken at this edge, not
  // only when it is: a pass uses its read data in its first cycle alone, so a
  // read for a pass that then waits is harmless, and the tag compare stays
  // off the macro enables.
  assign tag_read = (load_open | load_first) & !in_pass.info.empty;

  // Each macro has its own address select, by its own write enable, so that
  // the late sector bits drive one macro pin per gate. No macro reads in a
  // write cycle, so the ways that are not written ignore their address.
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic       way_write;
    logic [5:0] way_address;

    assign way_write   = tag_write_valid & (tag_write_way == 2'(way));
    assign way_address = way_write ? tag_write_set : in_pass.sector_addr[5:0];

    vtex_tag_ram u_tag_ram (
      .clk        (clk),
      .ce         (tag_read | way_write),
      .we         (way_write),
      .addr       (way_address),
      .write_data (tag_write_tag),
      .read_data  (tag_read_data[way])
    );
  end

  // --------------------------------------------------------------------------
  // Line state, last use and round-robin pointers
  // --------------------------------------------------------------------------

  logic [LINES-1:0]                line_valid;
  logic [LINES-1:0]                line_pending;
  logic [LINES-1:0]                allocate_lines;
  logic [LINES-1:0]                fill_lines;
  logic [LINES-1:0]                use_lines;
  logic [SETS-1:0][WAYS-1:0][7:0]  last_use;
  logic [SETS-1:0][1:0]            set_pointers;
  logic [WAYS-1:0]                 allocate_ways;
  logic                            use_valid;
  logic [7:0]                      use_row;
  logic [7:0]                      use_seq;

  // A fill makes its line valid one cycle after fill_done, from a register,
  // so that the miss table lookup does not feed the 256 line updates.
  logic        filled;
  logic [7:0]  filled_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    filled_row <= fill_row;
  end

  always_comb begin
    fill_lines = '0;
    fill_lines[filled_row] = filled;
  end

  // The last use is written in the cycle after the pass completes, from a
  // register, so that the first-cycle hit does not reach the 256 clock gate
  // enables. The victim choice counts that line as referenced meanwhile.
  always_comb begin
    use_lines = '0;
    use_lines[use_row] = use_valid;
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    assign allocate_lines[WAYS*set +: WAYS] = allocate_ways & {WAYS{stage_set_select[set]}};

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic       use_clk;
      logic [7:0] sequence_number;

      vtex_clock_gate u_use_gate (
        .clk         (clk),
        .enable      (use_lines[WAYS*set+way] | !use_rst_n),
        .test_enable (scan_en),
        .gated_clk   (use_clk)
      );

      always_ff @(posedge use_clk) begin
        sequence_number <= use_seq;
      end

      assign last_use[set][way] = sequence_number;
    end
  end

  // A way is allocated only when it is not pending and a fill only makes a
  // pending way valid, so the two never meet on one line.
  always_ff @(posedge clk) begin
    if (!rst_n | invalidate_clear) begin
      line_valid   <= '0;
      line_pending <= '0;
    end else begin
      line_valid   <= (line_valid & ~allocate_lines) | fill_lines;
      line_pending <= (line_pending | allocate_lines) & ~fill_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pointers <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (allocate & stage_set_select[set]) begin
          set_pointers[set] <= victim_way + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Presence of the ways of a loaded pass's set
  // --------------------------------------------------------------------------

  // Looked up before the load edge and registered, so that only the tag
  // compare is late in the first cycle. The block bits of the set are early
  // and the sector is not, so all four sectors of the block are registered
  // and the registered sector selects one, which keeps the lookup off the
  // sector. An allocation at the load edge is merged in, and it also sets
  // the bypass for the way being written.
  logic [3:0][WAYS-1:0]  sector_written;
  logic [3:0][WAYS-1:0]  sector_present;
  logic [3:0][WAYS-1:0]  stage_sectors_present;
  logic [3:0][WAYS-1:0]  stage_sectors_bypass;
  logic [3:0]            stage_sector_select;
  logic                  stage_bypass_match;
  logic [WAYS-1:0]       stage_present;
  logic [WAYS-1:0]       stage_bypass;

  always_comb begin
    for (int sector = 0; sector < 4; sector++) begin
      sector_written[sector] = {WAYS{allocate & (stage_set == {in_pass.sector_addr[5:2], 2'(sector)})}}
                             & victim_select;
      sector_present[sector] = sector_written[sector];
      for (int block = 0; block < 16; block++) begin
        sector_present[sector] = sector_present[sector]
                               | ({WAYS{block_select[block]}} & line_valid[WAYS*(4*block+sector) +: WAYS])
                               | ({WAYS{block_select[block]}} & line_pending[WAYS*(4*block+sector) +: WAYS]);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_sectors_present <= sector_present;
    stage_sectors_bypass  <= sector_written;
    stage_sector_select   <= sector_select;
    stage_bypass_match    <= stage_tag == in_pass.sector_addr[33:6];
  end

  // The sector is also kept one-hot in flops of its own, away from the
  // large fanout of the set bits, as this select leads to the completion
  always_comb begin
    stage_present = '0;
    stage_bypass  = '0;
    for (int sector = 0; sector < 4; sector++) begin
      stage_present = stage_present | (stage_sectors_present[sector] & {WAYS{stage_sector_select[sector]}});
      stage_bypass  = stage_bypass | (stage_sectors_bypass[sector] & {WAYS{stage_sector_select[sector]}});
    end
  end

  // Line state at the FIFO head
  logic [LINES-1:0] head_select;

  assign head_select     = LINES'(1) << head_row;
  assign head_line_valid = |(line_valid & head_select);

  // --------------------------------------------------------------------------
  // State of the held pass's set
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [WAYS-1:0]        valid;
    logic [WAYS-1:0]        pending;
    logic [WAYS-1:0][7:0]   last_use;
    logic [1:0]             pointer;
  } set_state_t;

  set_state_t [SETS-1:0]  set_table;
  set_state_t             set_state;

  for (genvar set = 0; set < SETS; set++) begin : g_table
    assign set_table[set].valid    = line_valid[WAYS*set +: WAYS];
    assign set_table[set].pending  = line_pending[WAYS*set +: WAYS];
    assign set_table[set].last_use = last_use[set];
    assign set_table[set].pointer  = set_pointers[set];
  end

  always_comb begin
    set_state = '0;
    for (int set = 0; set < SETS; set++) begin
      set_state = set_state | (set_table[set] & {$bits(set_state_t){stage_set_select[set]}});
    end
  end

  // --------------------------------------------------------------------------
  // Victim choice, registered
  // --------------------------------------------------------------------------

  // A way is referenced while its last pass lies in [retire_seq, write_seq)
  // modulo 256; a stale sequence number can only hold a way back longer.
  // Both bounds are compared at once, and the window wraps when write_seq is
  // below retire_seq.
  logic             window_wraps;
  logic [WAYS-1:0]  way_referenced;
  logic [WAYS-1:0]  way_invalid;
  logic [WAYS-1:0]  way_free;
  logic             free_any;
  logic [1:0]       free_way;
  logic             victim_available;

  assign window_wraps = write_seq < retire_seq;

  for (genvar way = 0; way < WAYS; way++) begin : g_reference
    logic after_retire;
    logic before_write;

    assign after_retire        = set_state.last_use[way] >= retire_seq;
    assign before_write        = set_state.last_use[way] < write_seq;
    assign way_referenced[way] = (window_wraps ? (after_retire | before_write) : (after_retire & before_write))
                               | (use_valid & (use_row == {stage_set, 2'(way)}));
  end

  assign way_invalid = ~set_state.valid & ~set_state.pending;
  assign way_free    = way_invalid | (set_state.valid & ~way_referenced);
  assign free_any    = |way_free;

  // Invalid ways first, else the first free way from the set's pointer on.
  // The choice for every pointer value is formed in parallel and the
  // pointer selects one. The way index is kept a non-negative int, because
  // a size cast keeps the sign of int: 2'(pointer + step) indexes bits -2
  // and -1, which synthesis reads as X.
  logic [WAYS-1:0][1:0] pointer_choice;

  always_comb begin
    for (int pointer = 0; pointer < WAYS; pointer++) begin
      pointer_choice[pointer] = 2'(pointer);
      for (int step = WAYS - 1; step >= 0; step--) begin
        if (way_free[(pointer + step) % WAYS]) begin
          pointer_choice[pointer] = 2'((pointer + step) % WAYS);
        end
      end
    end
  end

  always_comb begin
    free_way = pointer_choice[set_state.pointer];
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_invalid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // The choice is used one cycle later. While the pass is held, ways are
  // only released (fills, retires), never taken, so it stays valid; a pass
  // therefore allocates in its second cycle at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_available <= 1'b0;
      victim_way       <= '0;
    end else begin
      victim_available <= free_any;
      victim_way       <= free_way;
    end
  end

  assign victim_select = WAYS'(1) << victim_way;

  // --------------------------------------------------------------------------
  // Tag compare, first cycle of a pass
  // --------------------------------------------------------------------------

  // Only a pass loaded at the allocation edge sees the bypass, which stands
  // in for the macro of the way being written.
  logic             bypass_tag_match;
  logic [WAYS-1:0]  way_present;
  logic [WAYS-1:0]  way_bypass;
  logic [WAYS-1:0]  way_match;
  logic [WAYS-1:0]  way_hit;
  logic             read_hit;
  logic [1:0]       read_way;

  assign bypass_tag_match = stage_bypass_match;
  assign way_bypass       = stage_bypass;
  assign way_present      = stage_present;

  // The nibble compares are kept as cut points; left to area recovery, the
  // 28-bit compare maps as a chain several gates deeper.
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    (* keep *) logic [6:0] nibble_match;

    for (genvar nibble = 0; nibble < 7; nibble++) begin : g_nibble
      assign nibble_match[nibble] = tag_read_data[way][4*nibble +: 4] == stage_tag[4*nibble +: 4];
    end

    assign way_match[way]  = &nibble_match;
    assign way_hit[way]    = way_present[way] & (way_bypass[way] ? bypass_tag_match : way_match[way]);
  end

  assign read_hit = |way_hit;
  assign read_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // A held pass keeps the result of its first cycle. No other pass changes
  // tags or takes ways meanwhile, and fills do not change a hit, so the tag
  // macros need not be read again.
  logic        held_hit;
  logic [1:0]  held_way;
  logic        lookup_hit;
  logic [1:0]  lookup_way;

  always_ff @(posedge clk) begin
    if (stage_first) begin
      held_hit <= read_hit;
      held_way <= read_way;
    end
  end

  assign lookup_hit = stage_first ? read_hit : held_hit;
  assign lookup_way = stage_first ? read_way : held_way;

  // --------------------------------------------------------------------------
  // Completion and load
  // --------------------------------------------------------------------------

  logic miss_queue_ready;
  logic stage_skip;
  logic stage_lookup;
  logic held_done;
  logic lookup_done;

  assign stage_skip   = stage_valid & fifo_space & stage_pass.info.empty;
  assign stage_lookup = stage_valid & fifo_space & !stage_pass.info.empty;
  assign allocate     = stage_lookup & !stage_first & !held_hit & victim_available & miss_queue_ready;
  assign held_done    = stage_lookup & !stage_first & held_hit;
  assign lookup_done  = (stage_lookup & stage_first & read_hit) | held_done | allocate;

  // The completion strobe goes to the pending FIFO's counters and RAM
  // enable. As for in_load, every term but the first-cycle way matches is
  // formed from flops and kept as a cut point.
  (* keep *) logic             done_early;
  (* keep *) logic [WAYS-1:0]  done_ways;

  assign done_early = stage_skip | held_done | allocate
                    | (stage_lookup & stage_first & bypass_tag_match & |(way_present & way_bypass));
  assign done_ways  = {WAYS{stage_lookup & stage_first}} & way_present & ~way_bypass;
  assign stage_done = done_early | |(done_ways & way_match);

  // Only the first-cycle way matches come from the tag macros. Every other
  // term is formed from flops and kept as a cut point, so that in_load is an
  // AND-OR of the matches, as the metadata cache needs it early.
  (* keep *) logic             load_bypass;
  (* keep *) logic [WAYS-1:0]  load_ways;

  assign load_first  = in_valid & !tag_write_valid & stage_lookup & stage_first;
  assign load_open   = in_valid & !tag_write_valid & (!stage_valid | stage_skip | held_done | allocate);
  assign load_bypass = load_first & bypass_tag_match & |(way_present & way_bypass);
  assign load_ways   = {WAYS{load_first}} & way_present & ~way_bypass;
  assign in_load     = load_open | load_bypass | |(load_ways & way_match);

  assign allocate_ways = {WAYS{allocate}} & victim_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= in_load | (stage_valid & !stage_done);
      stage_first <= in_load;
    end
  end

  // --------------------------------------------------------------------------
  // Pass to the pending FIFO
  // --------------------------------------------------------------------------

  assign out_valid       = stage_done;
  assign out_stage_valid = stage_valid;

  logic [WAYS-1:0] held_select;

  // A hit is in one way only, so the line state is read by the way hits
  // and not by the encoded way, which keeps it two gates behind the compare
  (* keep *) logic             line_valid_held;
  (* keep *) logic [WAYS-1:0]  line_valid_first;

  assign held_select      = WAYS'(1) << held_way;
  assign line_valid_held  = stage_pass.info.empty | (!stage_first & held_hit & |(set_state.valid & held_select));
  assign line_valid_first = {WAYS{stage_first}} & set_state.valid;
  assign out_line_valid   = line_valid_held | |(way_hit & line_valid_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_valid <= 1'b0;
    end else begin
      use_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    use_row <= out_pass.row;
    use_seq <= write_seq;
  end

  always_comb begin
    out_pass.info   = stage_pass.info;
    out_pass.code   = stage_pass.code;
    out_pass.sector = stage_pass.sector;
    out_pass.row    = {stage_set, lookup_hit ? lookup_way : victim_way};
  end

  // --------------------------------------------------------------------------
  // Miss table, indexed by read ID
  // --------------------------------------------------------------------------

  logic [FIFO_SLOTS-1:0][7:0] miss_rows;
  logic                       miss_offer;
  logic [FIFO_SLOTS/8-1:0]    slot_high;
  logic [7:0]                 slot_low;

  // write_seq[6:0] is kept here in one-hot halves, stepped on each pass that
  // this stage completes, as the pending FIFO steps write_seq. This spares
  // the 128 gate enables a compare on write_seq, whose bits fan out widely.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_high <= (FIFO_SLOTS/8)'(1);
      slot_low  <= 8'd1;
    end else if (stage_done) begin
      slot_low <= {slot_low[6:0], slot_low[7]};
      if (slot_low[7]) begin
        slot_high <= {slot_high[FIFO_SLOTS/8-2:0], slot_high[FIFO_SLOTS/8-1]};
      end
    end
  end

  // The row at write_seq is written whenever the pass may allocate, without
  // waiting for the miss queue's space. No read is outstanding under the ID
  // of a free FIFO slot, so a row written for a pass that then waits is
  // never looked up, and the pass writes it again when it allocates.
  assign miss_offer = stage_lookup & !stage_first & !held_hit & victim_available;

  for (genvar id = 0; id < FIFO_SLOTS; id++) begin : g_miss
    logic       miss_clk;
    logic [7:0] row;

    vtex_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      ((miss_offer & slot_high[id/8] & slot_low[id%8]) | !miss_rst_n),
      .test_enable (scan_en),
      .gated_clk   (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      row <= {stage_set, victim_way};
    end

    assign miss_rows[id] = row;
  end

  // The ID comes decoded from the fill register. One-hot selects and AND-OR
  // trees map far smaller than a mux tree, as the kit has no usable 2:1 mux
  // cell. The group rows are kept as cut points, so that the lookup maps as
  // two shallow trees and not as a chain. They are kept inverted, which the
  // flops' inverted outputs give without an inverter per entry.
  (* keep *) logic [FIFO_SLOTS/8-1:0][7:0] group_rows_n;

  always_comb begin
    for (int group = 0; group < FIFO_SLOTS / 8; group++) begin
      group_rows_n[group] = '1;
      for (int member = 0; member < 8; member++) begin
        group_rows_n[group] = group_rows_n[group] & ~(miss_rows[8 * group + member] & {8{fill_select_low[member]}});
      end
    end
  end

  always_comb begin
    fill_row = '0;
    for (int group = 0; group < FIFO_SLOTS / 8; group++) begin
      fill_row = fill_row | (~group_rows_n[group] & {8{fill_select_high[group]}});
    end
  end

  // --------------------------------------------------------------------------
  // Miss queue to the L2 port
  // --------------------------------------------------------------------------

  logic [QUEUE_BITS:0]               queue_head;
  logic [QUEUE_BITS:0]               queue_tail;
  logic [QUEUE_BITS:0]               queue_head_next;
  logic [QUEUE_BITS:0]               queue_tail_next;
  logic                              queue_empty;
  logic [MISS_DEPTH-1:0][6:0]        queue_id;
  logic [MISS_DEPTH-1:0][33:0]       queue_addr;

  assign queue_empty     = queue_head == queue_tail;
  assign queue_head_next = queue_head + (QUEUE_BITS + 1)'(read_valid & read_ready);
  assign queue_tail_next = queue_tail + (QUEUE_BITS + 1)'(allocate);

  // The space is registered from the next pointers, so that allocate, which
  // opens the clock gates of the miss queue, starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head       <= '0;
      queue_tail       <= '0;
      miss_queue_ready <= 1'b1;
    end else begin
      queue_head       <= queue_head_next;
      queue_tail       <= queue_tail_next;
      miss_queue_ready <= (queue_head_next[QUEUE_BITS-1:0] != queue_tail_next[QUEUE_BITS-1:0])
                        | (queue_head_next[QUEUE_BITS] == queue_tail_next[QUEUE_BITS]);
    end
  end

  for (genvar entry = 0; entry < MISS_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [6:0]  id;
    logic [33:0] addr;

    vtex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((allocate & (queue_tail[QUEUE_BITS-1:0] == QUEUE_BITS'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id   <= write_seq[6:0];
      addr <= stage_pass.sector_addr;
    end

    assign queue_id[entry]   = id;
    assign queue_addr[entry] = addr;
  end

  assign read_valid = !queue_empty;
  assign read_id    = queue_id[queue_head[QUEUE_BITS-1:0]];
  assign read_addr  = queue_addr[queue_head[QUEUE_BITS-1:0]];

  assign idle = !stage_valid & !tag_write_valid & !filled & queue_empty;

endmodule
