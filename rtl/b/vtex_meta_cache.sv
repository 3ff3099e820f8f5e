// ============================================================================
// vtex_meta_cache.sv    Metadata cache, wait FIFO and sector split
// ============================================================================

module vtex_meta_cache
  import vtex_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          invalidate_clear,

  // Block passes from address generation
  input  logic          in_valid,
  output logic          in_ready,
  input  block_pass_t   in_pass,

  // Sector passes to the sector tags
  output logic          out_valid,
  input  logic          out_load,
  output sector_pass_t  out_pass,

  // Line reads to the L2 port
  output logic          read_valid,
  input  logic          read_ready,
  output logic [3:0]    read_line,
  output logic [33:0]   read_addr,

  // Line fills from the L2 port
  input  logic          write_en,
  input  logic [5:0]    write_row,
  input  logic [127:0]  write_data,
  input  logic          fill_done,
  input  logic [3:0]    fill_line,

  output logic          idle
);

  localparam int LINE_BITS = $clog2(META_LINES);
  localparam int WAIT_BITS = $clog2(WAIT_DEPTH);

  typedef logic [META_LINES-1:0] line_set_t;
  typedef logic [LINE_BITS-1:0]  line_index_t;
  typedef logic [WAIT_BITS:0]    reference_t;
  typedef logic [WAIT_BITS-1:0]  wait_pointer_t;

  typedef struct packed {
    pass_info_t  info;
    line_index_t line;
    logic [7:0]  line_block;
    logic [31:0] block_addr;
  } stage4_pass_t;

  // Texel 4 * p + k has subblock {y[2], x[2]} and texel index
  // {y[1:0], x[1:0]} of x corner 2 * p + k[0] and y corner 2 * p + k[1],
  // so a waiting pass keeps the low three bits of the four corners of each
  // axis instead of the 48 bits of its eight texels.
  typedef struct packed {
    logic [7:0]      tag;
    logic            last;
    logic            empty;
    logic [1:0]      pixel_enable;
    logic [7:0]      frac_u0;
    logic [7:0]      frac_v0;
    logic [7:0]      frac_u1;
    logic [7:0]      frac_v1;
    logic [7:0]      mask;
    logic [3:0][2:0] corner_x;
    logic [3:0][2:0] corner_y;
    line_index_t     line;
    logic [7:0]      line_block;
    logic [31:0]     block_addr;
  } wait_entry_t;

  function automatic line_set_t lowest_line(line_set_t lines);
    lowest_line = lines & ~(lines - 1'b1);
  endfunction

  // Index of a one-hot line set
  function automatic line_index_t line_number(line_set_t lines);
    line_number = '0;
    for (int i = 0; i < META_LINES; i++) begin
      if (lines[i]) begin
        line_number = line_number | line_index_t'(i);
      end
    end
  endfunction

  // Sector that holds a subblock under each metadata code
  function automatic logic [1:0] sector_of(logic [1:0] code, logic [1:0] subblock);
    case (code)
      2'd0:    sector_of = 2'd0;
      2'd1:    sector_of = {1'b0, subblock[1]};
      2'd2:    sector_of = subblock[1] ? {subblock[0], !subblock[0]} : 2'd0;
      default: sector_of = subblock;
    endcase
  endfunction

  // Corner x 2 * p + j and corner y 2 * p + j are read from texels
  // 4 * p + j and 4 * p + 2 * j
  function automatic wait_entry_t wait_entry_of(stage4_pass_t pass);
    wait_entry_t entry;
    logic [15:0] subblock;
    logic [31:0] texel;
    logic [11:0] corner_x;
    logic [11:0] corner_y;

    entry.tag          = pass.info.tag;
    entry.last         = pass.info.last;
    entry.empty        = pass.info.empty;
    entry.pixel_enable = pass.info.pixel_enable;
    entry.frac_u0      = pass.info.frac_u0;
    entry.frac_v0      = pass.info.frac_v0;
    entry.frac_u1      = pass.info.frac_u1;
    entry.frac_v1      = pass.info.frac_v1;
    entry.mask         = pass.info.mask;
    entry.line         = pass.line;
    entry.line_block   = pass.line_block;
    entry.block_addr   = pass.block_addr;
    subblock = pass.info.subblock;
    texel    = pass.info.texel;
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        corner_x[3 * (2 * p + j) +: 3] = {subblock[2 * (4 * p + j)], texel[4 * (4 * p + j) +: 2]};
        corner_y[3 * (2 * p + j) +: 3] = {subblock[2 * (4 * p + 2 * j) + 1], texel[4 * (4 * p + 2 * j) + 2 +: 2]};
      end
    end
    entry.corner_x = corner_x;
    entry.corner_y = corner_y;
    return entry;
  endfunction

  function automatic stage4_pass_t stage4_pass_of(wait_entry_t entry);
    stage4_pass_t pass;
    logic [11:0]  corner_x;
    logic [11:0]  corner_y;
    logic [15:0]  subblock;
    logic [31:0]  texel;
    logic [2:0]   x;
    logic [2:0]   y;

    pass.info.tag          = entry.tag;
    pass.info.last         = entry.last;
    pass.info.empty        = entry.empty;
    pass.info.pixel_enable = entry.pixel_enable;
    pass.info.frac_u0      = entry.frac_u0;
    pass.info.frac_v0      = entry.frac_v0;
    pass.info.frac_u1      = entry.frac_u1;
    pass.info.frac_v1      = entry.frac_v1;
    pass.info.mask         = entry.mask;
    pass.line              = entry.line;
    pass.line_block        = entry.line_block;
    pass.block_addr        = entry.block_addr;
    corner_x = entry.corner_x;
    corner_y = entry.corner_y;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        x = corner_x[3 * (2 * p + k % 2) +: 3];
        y = corner_y[3 * (2 * p + k / 2) +: 3];

        subblock[2 * (4 * p + k) +: 2] = {y[2], x[2]};
        texel[4 * (4 * p + k) +: 4]    = {y[1:0], x[1:0]};
      end
    end
    pass.info.subblock = subblock;
    pass.info.texel    = texel;
    return pass;
  endfunction

  function automatic logic [1:0] first_sector(logic [3:0] sectors);
    first_sector = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (sectors[k]) begin
        first_sector = 2'(k);
      end
    end
  endfunction

  // ==========================================================================
  // Cycle 3: line compare, merge, allocate
  // ==========================================================================

  logic        stage4_free;
  logic        pass_leaves;
  logic        allocate;
  logic        skid_valid;
  logic        skid_lines_valid;
  logic        skid_gates_valid;
  logic        offer_valid;
  logic        skid_enable;
  logic        skid_clk;
  block_pass_t skid_pass;
  logic        current_valid;
  block_pass_t current_pass;

  // --------------------------------------------------------------------------
  // Line table
  // --------------------------------------------------------------------------

  line_set_t   line_valid;
  line_set_t   line_pending;
  line_set_t   line_unsent;
  logic [33:0] line_addr [META_LINES];
  reference_t  line_refs [META_LINES];
  line_set_t   taken_lines;
  line_index_t replace_pointer;
  logic        read_load;
  line_set_t   read_choice;

  // --------------------------------------------------------------------------
  // Input skid register
  // --------------------------------------------------------------------------

  // A held pass keeps the address compare it made on arrival. Line addresses
  // change only when the pass in cycle 3 allocates, and it allocates only as
  // it leaves, so the stored compare stays exact and the skid select stays
  // off the compare path.
  line_set_t   input_match;
  line_set_t   skid_match;
  line_set_t   stored_match;
  logic        written_match;
  line_set_t   written_lines;
  logic [33:0] written_address;

  always_comb begin
    for (int i = 0; i < META_LINES; i++) begin
      stored_match[i] = (line_addr[i] == in_pass.line_addr);
    end
  end

  // A line allocated at the last edge holds its new address in
  // written_address for one cycle, until its own register takes it
  assign written_match = written_address == in_pass.line_addr;
  assign input_match   = (stored_match & ~written_lines) | ({META_LINES{written_match}} & written_lines);

  assign in_ready      = !skid_valid;
  assign current_valid = skid_valid | in_valid;
  assign current_pass  = skid_valid ? skid_pass : in_pass;
  assign offer_valid   = skid_gates_valid | in_valid;

  // skid_valid selects the whole pass, so the line compare and the clock
  // gates of cycles 3 and 4 take copies of their own, kept apart by keep
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid       <= 1'b0;
      skid_lines_valid <= 1'b0;
      skid_gates_valid <= 1'b0;
    end else begin
      skid_valid       <= current_valid & !pass_leaves;
      skid_lines_valid <= current_valid & !pass_leaves;
      skid_gates_valid <= current_valid & !pass_leaves;
    end
  end

  assign skid_enable = (!skid_valid & in_valid) | !rst_n;

  vtex_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_pass  <= in_pass;
    skid_match <= input_match;
  end

  // --------------------------------------------------------------------------
  // Hit and merge
  // --------------------------------------------------------------------------

  line_set_t   line_match;
  line_set_t   line_hit;
  line_set_t   line_merge;
  line_index_t match_line;
  logic        match_found;

  assign line_match  = skid_lines_valid ? skid_match : input_match;
  assign line_hit    = line_match & line_valid;
  assign line_merge  = line_match & line_pending;
  assign match_found = |(line_hit | line_merge);
  assign match_line  = line_number(line_hit | line_merge);

  // --------------------------------------------------------------------------
  // Victim: invalid line first, else round robin over unreferenced lines
  // --------------------------------------------------------------------------

  // The victim is chosen a cycle ahead from flops, which keeps its priority
  // logic out of the compare-allocate loop. It is kept until it is allocated
  // or takes a reference, and then replaced by the best other line. A
  // reference taken at the edge shows in taken_lines in the next cycle,
  // where it stalls an allocation for one cycle.
  line_set_t   line_free;
  line_set_t   line_unused;
  line_set_t   other_free;
  line_set_t   other_unused;
  line_set_t   other_unused_upper;
  line_set_t   other_victim;
  line_set_t   victim;
  line_index_t victim_line;
  logic        victim_found;

  always_comb begin
    for (int i = 0; i < META_LINES; i++) begin
      line_free[i]          = !line_valid[i] & !line_pending[i];
      line_unused[i]        = line_valid[i] & (line_refs[i] == '0) & !taken_lines[i];
      other_free[i]         = line_free[i] & !victim[i];
      other_unused[i]       = line_unused[i] & !victim[i];
      other_unused_upper[i] = other_unused[i] & (line_index_t'(i) >= replace_pointer);
    end
  end

  always_comb begin
    if (|other_free) begin
      other_victim = lowest_line(other_free);
    end else if (|other_unused_upper) begin
      other_victim = lowest_line(other_unused_upper);
    end else begin
      other_victim = lowest_line(other_unused);
    end
  end

  assign victim_line  = line_number(victim);
  assign victim_found = |(victim & ~taken_lines);

  always_ff @(posedge clk) begin
    if (!rst_n | invalidate_clear) begin
      victim <= '0;
    end else if (allocate | !victim_found) begin
      victim <= other_victim;
    end
  end

  // --------------------------------------------------------------------------
  // Route: straight to cycle 4, or into the wait FIFO
  // --------------------------------------------------------------------------

  // A hit or an empty pass goes straight on only while no pass waits, and
  // holds here while cycle 4 is busy. Every other pass enters the wait FIFO
  // without looking at cycle 4, which keeps out_load off the allocate loop.
  logic      wait_empty;
  logic      wait_full;
  logic      current_empty;
  logic      route_direct;
  logic      needs_line;
  logic      wait_push;
  logic      direct_load;
  logic      take_reference;
  line_set_t pass_lines;

  assign current_empty  = current_pass.info.empty;
  assign route_direct   = wait_empty & (current_empty | (|line_hit));
  assign needs_line     = !current_empty & !match_found;
  assign wait_push      = current_valid & !route_direct & !wait_full & (victim_found | !needs_line);
  assign direct_load    = current_valid & route_direct & stage4_free;
  assign pass_leaves    = wait_push | direct_load;
  assign allocate       = wait_push & needs_line;
  assign take_reference = wait_push & !current_empty;
  assign pass_lines     = match_found ? (line_hit | line_merge) : victim;

  // --------------------------------------------------------------------------
  // Line state and queued reads
  // --------------------------------------------------------------------------

  line_set_t             allocate_line;
  line_set_t             address_enable;
  logic [META_LINES-1:0] address_clk;
  logic [33:0]           current_line_addr;

  assign allocate_line = {META_LINES{allocate}} & victim;

  always_ff @(posedge clk) begin
    if (!rst_n | invalidate_clear) begin
      line_valid   <= '0;
      line_pending <= '0;
      line_unsent  <= '0;
    end else begin
      for (int i = 0; i < META_LINES; i++) begin
        if (allocate_line[i]) begin
          line_valid[i]   <= 1'b0;
          line_pending[i] <= 1'b1;
          line_unsent[i]  <= 1'b1;
        end else begin
          if (fill_done & (fill_line == line_index_t'(i)) & line_pending[i]) begin
            line_valid[i]   <= 1'b1;
            line_pending[i] <= 1'b0;
          end
          if (read_load & read_choice[i]) begin
            line_unsent[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= '0;
    end else if (allocate & line_valid[victim_line]) begin
      replace_pointer <= victim_line + 1'b1;
    end
  end

  // The allocation is registered and the address written a cycle later
  // from flops, so that neither the gates nor the address registers wait
  // for the line compare. The compare and the line read register take the
  // address from written_address in that cycle. written_address follows
  // every offered pass and matters only after an allocation.
  assign current_line_addr = skid_lines_valid ? skid_pass.line_addr : in_pass.line_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_lines <= '0;
    end else begin
      written_lines <= allocate_line;
    end
    written_address <= current_line_addr;
  end

  for (genvar i = 0; i < META_LINES; i++) begin : g_line
    assign address_enable[i] = written_lines[i] | !rst_n;

    vtex_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[i])
    );

    logic [33:0] address;

    always_ff @(posedge address_clk[i]) begin
      address <= written_address;
    end

    assign line_addr[i] = address;
  end

  // --------------------------------------------------------------------------
  // References
  // --------------------------------------------------------------------------

  // A reference is held from the push into the wait FIFO until the pass has
  // read its metadata row. A pass that goes straight on is never counted.
  // Both changes reach the counters one cycle late, which keeps the push and
  // the pop off the counter adders. A line taken in the last cycle is kept
  // out of the victim choice until its count shows it, and a late release
  // only protects a line for one more cycle.
  logic         wait_pop;
  logic         release_reference;
  stage4_pass_t wait_head;
  logic         release_valid;
  line_index_t  release_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_lines   <= '0;
      release_valid <= 1'b0;
    end else begin
      taken_lines   <= {META_LINES{take_reference}} & pass_lines;
      release_valid <= release_reference;
    end
    release_line <= wait_head.line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < META_LINES; i++) begin
        line_refs[i] <= '0;
      end
    end else begin
      for (int i = 0; i < META_LINES; i++) begin
        case ({taken_lines[i], release_valid & (release_line == line_index_t'(i))})
          2'b10:   line_refs[i] <= line_refs[i] + 1'b1;
          2'b01:   line_refs[i] <= line_refs[i] - 1'b1;
          default: line_refs[i] <= line_refs[i];
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line read register, lowest unsent line first
  // --------------------------------------------------------------------------

  // The request comes from a register, so the 16-way address select stays
  // inside this unit and the L2 port sees flop outputs.
  logic read_enable;
  logic read_clk;
  logic read_written;

  assign read_load    = (|line_unsent) & (!read_valid | read_ready);
  assign read_choice  = lowest_line(line_unsent);
  assign read_enable  = read_load | !rst_n;
  assign read_written = |(read_choice & written_lines);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_load | (read_valid & !read_ready);
    end
  end

  vtex_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_line <= line_number(read_choice);
    read_addr <= read_written ? written_address : line_addr[line_number(read_choice)];
  end

  // ==========================================================================
  // Wait FIFO
  // ==========================================================================

  wait_entry_t           wait_entries [WAIT_DEPTH];
  stage4_pass_t          wait_pass;
  wait_entry_t           wait_entry;
  wait_pointer_t         wait_write_pointer;
  wait_pointer_t         wait_read_pointer;
  wait_pointer_t         wait_level;
  logic                  head_ready;
  logic [WAIT_DEPTH-1:0] entry_enable;
  logic [WAIT_DEPTH-1:0] entry_clk;

  assign wait_pass.info       = current_pass.info;
  assign wait_pass.line       = line_number(pass_lines);
  assign wait_pass.line_block = current_pass.line_block;
  assign wait_pass.block_addr = current_pass.block_addr;
  assign wait_entry           = wait_entry_of(wait_pass);

  // Empty and full are flops, so the late pop only reaches them through a
  // couple of gates
  assign wait_level = wait_write_pointer - wait_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_write_pointer <= '0;
      wait_read_pointer  <= '0;
      wait_empty         <= 1'b1;
      wait_full          <= 1'b0;
    end else begin
      if (wait_push) begin
        wait_write_pointer <= wait_write_pointer + 1'b1;
      end
      if (wait_pop) begin
        wait_read_pointer <= wait_read_pointer + 1'b1;
      end
      wait_empty <= !wait_push & (wait_empty | (wait_pop & (wait_level == wait_pointer_t'(1))));
      wait_full  <= !wait_pop & (wait_full | (wait_push & (wait_level == wait_pointer_t'(WAIT_DEPTH - 1))));
    end
  end

  // The free entry at the write pointer takes every offered pass, pushed or
  // not, so that the gate does not wait for the line compare. Only a push
  // moves the pointer, and an entry is read only between push and pop.
  for (genvar k = 0; k < WAIT_DEPTH; k++) begin : g_entry
    assign entry_enable[k] = (offer_valid & !wait_full & (wait_write_pointer == wait_pointer_t'(k))) | !rst_n;

    vtex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    wait_entry_t entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= wait_entry;
    end

    assign wait_entries[k] = entry;
  end

  assign wait_head         = stage4_pass_of(wait_entries[wait_read_pointer]);
  assign head_ready        = !wait_empty & (wait_head.info.empty | line_valid[wait_head.line]);
  assign wait_pop          = head_ready & stage4_free;
  assign release_reference = wait_pop & !wait_head.info.empty;

  // ==========================================================================
  // Cycle 4: metadata read, code select, sector split
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Metadata row read, issued as the pass enters cycle 4
  // --------------------------------------------------------------------------

  logic         stage4_load;
  stage4_pass_t stage4_source;
  logic         meta_read_en;
  logic [5:0]   meta_read_row;
  logic [127:0] meta_read_data;

  assign stage4_load = direct_load | wait_pop;

  always_comb begin
    if (wait_empty) begin
      stage4_source.info       = current_pass.info;
      stage4_source.line       = match_line;
      stage4_source.line_block = current_pass.line_block;
      stage4_source.block_addr = current_pass.block_addr;
    end else begin
      stage4_source = wait_head;
    end
  end

  // The row of the next pass is read in every cycle in which that pass is
  // ready, whether or not cycle 4 takes it, which keeps out_load off the
  // read enable. The pass in cycle 4 needs the row only in its first cycle
  // and holds the code after it.
  logic stage4_source_ready;

  assign stage4_source_ready = wait_empty ? (current_valid & route_direct) : head_ready;
  assign meta_read_en        = stage4_source_ready & !stage4_source.info.empty;
  assign meta_read_row       = {stage4_source.line, stage4_source.line_block[7:6]};

  vtex_meta_ram u_meta_ram (
    .clk        (clk),
    .read_en    (meta_read_en),
    .read_addr  (meta_read_row),
    .read_data  (meta_read_data),
    .write_en   (write_en),
    .write_addr (write_row),
    .write_data (write_data)
  );

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_enable;
  logic        stage4_clk;
  pass_info_t  stage4_info;
  logic [63:0] stage4_code_select;
  logic [31:0] stage4_block_addr;
  logic [1:0]  code_held;
  logic [3:0]  sectors_held;
  logic        sector_last;

  assign stage4_free = !stage4_valid | (out_load & sector_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
    end else begin
      stage4_valid <= stage4_load | !stage4_free;
      stage4_first <= stage4_load;
    end
  end

  // The gate opens whenever a pass is offered, and stage4_free, which comes
  // from the row's code and the tag compare, holds the pass at D. A pass
  // loaded into a free stage that it does not enter is never valid. The code
  // select is used in the first cycle alone and is not held.
  assign stage4_enable = offer_valid | !wait_empty | !rst_n;

  vtex_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (stage4_free) begin
      stage4_info       <= stage4_source.info;
      stage4_block_addr <= stage4_source.block_addr;
    end
    stage4_code_select <= 64'(1) << stage4_source.line_block[5:0];
  end

  // --------------------------------------------------------------------------
  // Sectors of the pass for each code
  // --------------------------------------------------------------------------

  // Everything but the code comes from flops, so the four outcomes are ready
  // when the row arrives and the code only selects one of them.
  logic [7:0]      stage4_mask;
  logic [7:0][1:0] stage4_subblock;
  logic [3:0][3:0] code_sectors;
  logic [3:0][1:0] code_first;
  logic [3:0]      code_single;
  logic [3:0][7:0] code_mask;

  assign stage4_mask     = stage4_info.mask;
  assign stage4_subblock = stage4_info.subblock;

  always_comb begin : code_outcomes
    logic [3:0] sectors;
    logic [1:0] first;
    logic [7:0] mask;

    for (int c = 0; c < 4; c++) begin
      sectors = '0;
      for (int i = 0; i < 8; i++) begin
        sectors = sectors | ({3'b000, stage4_mask[i]} << sector_of(2'(c), stage4_subblock[i]));
      end
      if (sectors == '0) begin
        sectors = 4'b0001;
      end

      first = first_sector(sectors);
      for (int i = 0; i < 8; i++) begin
        mask[i] = stage4_mask[i] & (sector_of(2'(c), stage4_subblock[i]) == first);
      end

      code_sectors[c] = sectors;
      code_first[c]   = first;
      code_single[c]  = (sectors & (sectors - 1'b1)) == '0;
      code_mask[c]    = mask;
    end
  end

  // --------------------------------------------------------------------------
  // Code select and current sector
  // --------------------------------------------------------------------------

  // The held outcome of a pass after its first cycle takes the place of
  // code 0, so one AND-OR select by the row's code serves both cases and the
  // row output meets only that select. An empty pass has the same outcome
  // for every code, so it stays defined in four-state simulation while the
  // row output is still unknown after power-up.
  (* keep *) logic [1:0]  row_code;
  logic [3:0]             row_select;
  logic [3:0][3:0]        choice_sectors;
  logic [3:0][7:0]        choice_mask;
  logic [1:0]             held_sector;
  logic                   held_single;
  logic [1:0]             code;
  logic [1:0]             sector;
  logic [7:0]             sector_mask;
  logic [3:0]             sectors_left;

  // The block's code is picked from the row by a one-hot select kept from
  // the load, an AND-OR tree a few gates deep behind the macro output.
  always_comb begin
    row_code = '0;
    for (int block = 0; block < 64; block++) begin
      row_code = row_code | (meta_read_data[2 * block +: 2] & {2{stage4_code_select[block]}});
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_select[c] = stage4_first ? (row_code == 2'(c)) : (c == 0);
    end
  end

  assign held_sector = first_sector(sectors_held);
  assign held_single = (sectors_held & (sectors_held - 1'b1)) == '0;

  always_comb begin : held_outcome
    logic [7:0] held_mask;

    for (int i = 0; i < 8; i++) begin
      held_mask[i] = stage4_mask[i] & (sector_of(code_held, stage4_subblock[i]) == held_sector);
    end

    choice_sectors = code_sectors;
    choice_mask    = code_mask;
    if (!stage4_first) begin
      choice_sectors[0] = sectors_held;
      choice_mask[0]    = held_mask;
    end
  end

  always_comb begin
    sector_mask  = '0;
    sectors_left = '0;
    for (int c = 0; c < 4; c++) begin
      sector_mask  = sector_mask | ({8{row_select[c]}} & choice_mask[c]);
      sectors_left = sectors_left | ({4{row_select[c]}} & choice_sectors[c]);
    end
  end

  // The sector feeds the tag macro address and the tag stage's lookups, and
  // the last flag the stage's load, so both have a select of their own in
  // which the row's code comes last, kept as two levels of 2:1 selects.
  // After the first cycle every candidate is the held outcome.
  (* keep *) logic [3:0][2:0] outcome_choice;
  (* keep *) logic [2:0]      outcome_low;
  (* keep *) logic [2:0]      outcome_high;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (stage4_first) begin
        outcome_choice[c] = {stage4_info.empty | code_single[c], code_first[c]};
      end else begin
        outcome_choice[c] = {stage4_info.empty | held_single, held_sector};
      end
    end
  end

  assign outcome_low           = row_code[0] ? outcome_choice[1] : outcome_choice[0];
  assign outcome_high          = row_code[0] ? outcome_choice[3] : outcome_choice[2];
  assign {sector_last, sector} = row_code[1] ? outcome_high : outcome_low;

  assign code = stage4_first ? row_code : code_held;

  // The code is kept from the first cycle, so a held or split pass never
  // reads its row again.
  always_ff @(posedge clk) begin
    if (stage4_first) begin
      code_held <= stage4_info.empty ? 2'd0 : row_code;
    end
    if (stage4_info.empty) begin
      sectors_held <= 4'b0001;
    end else if (out_load) begin
      sectors_held <= sectors_left & ~(4'b0001 << sector);
    end else begin
      sectors_held <= sectors_left;
    end
  end

  // --------------------------------------------------------------------------
  // Sector pass
  // --------------------------------------------------------------------------

  always_comb begin
    out_pass.info        = stage4_info;
    out_pass.info.mask   = sector_mask;
    out_pass.info.last   = stage4_info.last & sector_last;
    out_pass.code        = code;
    out_pass.sector      = sector;
    out_pass.sector_addr = {stage4_block_addr, sector};
  end

  assign out_valid = stage4_valid;

  assign idle = !skid_valid & wait_empty & !stage4_valid & !(|line_pending);

endmodule
