-- ============================================================================
-- tag_pipeline.m    Tag stage, wait FIFO, pending FIFO and fills by cycle
-- ============================================================================

-- One rule firing is one clk cycle. Its parameters are the inputs of that
-- cycle: a new block pass, l2_rd_ready, the next fill beat and a result
-- dequeue. Left out: metadata line replacement and resets (l2_messages.m
-- covers both), the split of a block pass into several sector passes, passes
-- that do not end a request, DECODE_LANES at 4, the pending FIFO's RAM and
-- prefetch register, and the decoder and filter, which the result credits
-- stand for.
--
-- The full sizes do not finish in five minutes, so run_models.sh checks three
-- cut-down sizes. The constants below are the first: two sets of one way with
-- the metadata line given by the set. The second has one set of two ways,
-- three tags and three slots, and the third one set of one way with empty
-- passes and both metadata lines free. Each leaves out what the others cover.

const
  SETS         : 2;
  WAYS         : 1;
  TAGS         : 2;
  META_LINES   : 2;
  LINE_BY_SET  : true;
  WAIT_DEPTH   : 1;
  SLOTS        : 2;
  SEQUENCE     : 2 * SLOTS;
  MISS_DEPTH   : 1;
  RESULT_DEPTH : 1;
  BACKPRESSURE : false;
  EMPTY_PASSES : false;
  DRAIN_LIMIT  : 100;
  IDS          : SLOTS + META_LINES;
  MAX_PASSES   : 1 + WAIT_DEPTH + 1 + 1 + SLOTS;

  -- Fault switch, 0 for the design. Each other value must give an error:
  --   1  the bypass adds a hit instead of replacing its way's read tag
  --   2  a tag write does not stall the next tag read
  --   3  a held pass keeps read data that a tag write destroyed
  --   4  the victim choice ignores passes that refer to a way
  --   5  the pending FIFO head issues on a pending line
  --   6  metadata hits pass waiting passes
  FAULT        : 0;

type
  SetIndex  : 0..SETS-1;
  Way       : 0..WAYS-1;
  Tag       : scalarset(TAGS);
  MetaLine  : 0..META_LINES-1;
  Slot      : 0..SLOTS-1;
  Sequence  : 0..SEQUENCE-1;
  Id        : 0..IDS-1;
  Age       : 0..MAX_PASSES-1;
  Beat      : 0..1;
  LineState : enum { INVALID, PENDING, VALID };

  -- Block pass in the metadata stages and the tag stage
  Pass : record
    empty : boolean;
    line  : MetaLine;
    set   : SetIndex;
    tag   : Tag;
    age   : Age;
  end;

  -- Pass in the pending FIFO or the sector register
  SlotPass : record
    empty : boolean;
    set   : SetIndex;
    way   : Way;
    tag   : Tag;
    age   : Age;
  end;

var
  -- Metadata cache, cycles 3 and 4
  meta_state     : array [MetaLine] of LineState;
  meta_unsent    : array [MetaLine] of boolean;
  stage3_valid   : boolean;
  stage3         : Pass;
  wait_fifo      : array [0..WAIT_DEPTH-1] of Pass;
  wait_count     : 0..WAIT_DEPTH;
  stage4_valid   : boolean;
  stage4         : Pass;

  -- Tag stage, cycle 5
  tag_valid      : boolean;
  tag_pass       : Pass;
  tag_read       : array [Way] of Tag;
  tag_fresh      : array [Way] of boolean;
  tag_decided    : boolean;
  tag_victim     : Way;
  tag_ram        : array [SetIndex] of array [Way] of Tag;
  line_state     : array [SetIndex] of array [Way] of LineState;
  last_use       : array [SetIndex] of array [Way] of Sequence;
  round_robin    : array [SetIndex] of Way;
  miss_table     : array [Slot] of record set : SetIndex; way : Way; end;
  write_valid    : boolean;
  write_set      : SetIndex;
  write_way      : Way;
  write_tag      : Tag;
  miss_queue     : array [0..MISS_DEPTH-1] of record id : Slot; set : SetIndex; tag : Tag; end;
  miss_count     : 0..MISS_DEPTH;

  -- Pending FIFO, cycle 6, and sector register, cycle 7
  fifo           : array [0..SLOTS-1] of SlotPass;
  fifo_count     : 0..SLOTS;
  write_seq      : Sequence;
  retire_seq     : Sequence;
  sector_valid   : boolean;
  sector_pass    : SlotPass;
  credits        : 0..RESULT_DEPTH;

  -- Sector held by each half of a bank row, undefined from allocation until
  -- the fill of that allocation writes it
  bank_low       : array [SetIndex] of array [Way] of Tag;
  bank_high      : array [SetIndex] of array [Way] of Tag;

  -- L2 port
  read_valid     : boolean;
  read_id        : Id;
  fill_valid     : boolean;
  fill_id        : Id;
  fill_beat      : Beat;
  fill_row       : 0..1;
  read_priority  : boolean;
  phase          : Beat;

  -- L2: outstanding reads and the beat on the fill port
  l2_outstanding : array [Id] of boolean;
  l2_beat0_sent  : array [Id] of boolean;
  l2_set         : array [Slot] of SetIndex;
  l2_tag         : array [Slot] of Tag;
  port_valid     : boolean;
  port_id        : Id;
  port_beat      : Beat;

  -- Drain check: from any state, with the source stopped and the L2 and the
  -- result port always ready, the pipeline must empty within DRAIN_LIMIT
  drain_mode     : boolean;
  drain_cycles   : 0..DRAIN_LIMIT;

-- ============================================================================
-- Functions
-- ============================================================================

function in_window(sequence : Sequence) : boolean;
begin
  return (sequence + SEQUENCE - retire_seq) % SEQUENCE < (write_seq + SEQUENCE - retire_seq) % SEQUENCE;
end;

function referenced(set : SetIndex; way : Way) : boolean;
begin
  if FAULT = 4 then
    return false;
  endif;
  return in_window(last_use[set][way]);
end;

function passes_in_flight() : 0..MAX_PASSES;
begin
  return (stage3_valid ? 1 : 0) + wait_count + (stage4_valid ? 1 : 0) + (tag_valid ? 1 : 0)
         + fifo_count + (sector_valid ? 1 : 0);
end;

function idle() : boolean;
begin
  return passes_in_flight() = 0 & !read_valid & !fill_valid & !port_valid & miss_count = 0
         & forall id : Id do !l2_outstanding[id] endforall;
end;

function meta_ready(pass : Pass) : boolean;
begin
  return pass.empty | meta_state[pass.line] = VALID;
end;

-- Tag of a line as the tag stage sees it, with the pending write applied
function line_tag(set : SetIndex; way : Way) : Tag;
begin
  if write_valid & write_set = set & write_way = way then
    return write_tag;
  endif;
  return tag_ram[set][way];
end;

function l2_fill_in_progress() : boolean;
begin
  for id : Id do
    if l2_outstanding[id] & l2_beat0_sent[id] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Never-written macro rows read as undefined
procedure read_tags(set : SetIndex; ram : array [SetIndex] of array [Way] of Tag);
begin
  for w : Way do
    tag_fresh[w] := true;
    if isundefined(ram[set][w]) then
      undefine tag_read[w];
    else
      tag_read[w] := ram[set][w];
    endif;
  endfor;
end;

procedure age_passes();
begin
  if stage3_valid then
    stage3.age := stage3.age - 1;
  endif;
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count then
      wait_fifo[i].age := wait_fifo[i].age - 1;
    endif;
  endfor;
  if stage4_valid then
    stage4.age := stage4.age - 1;
  endif;
  if tag_valid then
    tag_pass.age := tag_pass.age - 1;
  endif;
  for i : 0..SLOTS-1 do
    if i < fifo_count then
      fifo[i].age := fifo[i].age - 1;
    endif;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power-on reset"
begin
  for line : MetaLine do
    meta_state[line] := INVALID;
    meta_unsent[line] := false;
  endfor;
  stage3_valid := false;
  undefine stage3;
  undefine wait_fifo;
  wait_count := 0;
  stage4_valid := false;
  undefine stage4;

  tag_valid := false;
  undefine tag_pass;
  undefine tag_read;
  for way : Way do
    tag_fresh[way] := false;
  endfor;
  tag_decided := false;
  undefine tag_victim;
  undefine tag_ram;
  for set : SetIndex do
    for way : Way do
      line_state[set][way] := INVALID;
      last_use[set][way] := 0;
    endfor;
    round_robin[set] := 0;
  endfor;
  undefine miss_table;
  write_valid := false;
  undefine write_set;
  undefine write_way;
  undefine write_tag;
  undefine miss_queue;
  miss_count := 0;

  undefine fifo;
  fifo_count := 0;
  write_seq := 0;
  retire_seq := 0;
  sector_valid := false;
  undefine sector_pass;
  credits := RESULT_DEPTH;
  undefine bank_low;
  undefine bank_high;

  read_valid := false;
  undefine read_id;
  fill_valid := false;
  undefine fill_id;
  undefine fill_beat;
  undefine fill_row;
  read_priority := false;
  phase := 0;

  for id : Id do
    l2_outstanding[id] := false;
    undefine l2_beat0_sent[id];
  endfor;
  undefine l2_set;
  undefine l2_tag;
  port_valid := false;
  undefine port_id;
  undefine port_beat;
  drain_mode := false;
  undefine drain_cycles;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(source : 0..2; incoming : Pass; rd_ready : boolean; fill : 0..IDS; dequeue : boolean);
var
  bank_fill_write : boolean;
  meta_row_write  : boolean;
  fill_ready      : boolean;
  take_beat       : boolean;
  row_set         : SetIndex;
  row_way         : Way;

  head_wants_read : boolean;
  issue           : boolean;
  retire          : boolean;
  issued          : SlotPass;

  tag_write       : boolean;
  data_ready      : boolean;
  hit             : boolean;
  allocate        : boolean;
  decide          : boolean;
  complete        : boolean;
  found           : boolean;
  victim          : Way;
  row             : Way;
  candidate       : Way;
  in_load         : boolean;
  held            : boolean;
  ram_before      : array [SetIndex] of array [Way] of Tag;
  fifo_space      : boolean;
  slot            : Slot;

  stage4_free     : boolean;
  from_wait       : boolean;
  from_stage3     : boolean;
  stage3_to_wait  : boolean;
  stage3_free     : boolean;
  wait_after_pop  : 0..WAIT_DEPTH;
  next4           : Pass;

  transfer        : boolean;
  load_meta       : boolean;
  meta_line       : MetaLine;
begin
  -- --------------------------------------------------------------------------
  -- Fill register: a data beat is written unless the head read has priority
  -- --------------------------------------------------------------------------

  bank_fill_write := fill_valid & fill_id < SLOTS & !read_priority;
  meta_row_write := fill_valid & fill_id >= SLOTS;
  if !fill_valid then
    fill_ready := true;
  elsif fill_id < SLOTS then
    fill_ready := !read_priority;
  else
    fill_ready := fill_row = 1;
  endif;
  take_beat := port_valid & fill_ready;

  -- --------------------------------------------------------------------------
  -- Pending FIFO head
  -- --------------------------------------------------------------------------

  head_wants_read := false;
  if fifo_count > 0 & credits > 0 then
    if fifo[0].empty then
      head_wants_read := true;
    elsif line_state[fifo[0].set][fifo[0].way] = VALID | FAULT = 5 then
      head_wants_read := true;
    endif;
  endif;
  issue := head_wants_read & !bank_fill_write;
  retire := sector_valid;

  -- --------------------------------------------------------------------------
  -- Tag stage: compare with the bypass, victim choice, completion
  -- --------------------------------------------------------------------------

  tag_write := write_valid;
  fifo_space := fifo_count + (sector_valid ? 1 : 0) < SLOTS;
  slot := write_seq % SLOTS;
  hit := false;
  allocate := false;
  decide := false;
  complete := false;
  data_ready := false;

  -- A miss registers its victim in its first cycle and allocates later
  if tag_valid then
    if tag_pass.empty then
      complete := fifo_space;
    elsif tag_decided then
      allocate := miss_count < MISS_DEPTH & fifo_space;
      complete := allocate;
      row := tag_victim;
    else
      data_ready := forall w : Way do tag_fresh[w] endforall;
      if data_ready then
        for w : Way do
          if !hit & line_state[tag_pass.set][w] != INVALID then
            if FAULT != 1 & write_valid & write_set = tag_pass.set & write_way = w then
              hit := write_tag = tag_pass.tag;
            else
              hit := (!isundefined(tag_read[w]) & tag_read[w] = tag_pass.tag)
                     | (write_valid & write_set = tag_pass.set & write_way = w & write_tag = tag_pass.tag);
            endif;
            if hit then
              row := w;
            endif;
          endif;
        endfor;

        if hit then
          complete := fifo_space;
        else
          found := false;
          for w : Way do
            if !found & line_state[tag_pass.set][w] = INVALID then
              found := true;
              victim := w;
            endif;
          endfor;
          for step : 0..WAYS-1 do
            candidate := (round_robin[tag_pass.set] + step) % WAYS;
            if !found & line_state[tag_pass.set][candidate] = VALID
                      & !referenced(tag_pass.set, candidate) then
              found := true;
              victim := candidate;
            endif;
          endfor;
          decide := found;
        endif;
      endif;
    endif;
  endif;

  in_load := stage4_valid & (!tag_valid | complete) & (!tag_write | FAULT = 2);

  -- --------------------------------------------------------------------------
  -- Metadata stages: wait FIFO head, else the direct path, into cycle 4
  -- --------------------------------------------------------------------------

  stage4_free := !stage4_valid | in_load;
  from_wait := wait_count > 0 & stage4_free & meta_ready(wait_fifo[0]);
  from_stage3 := false;
  if stage3_valid & stage4_free & !from_wait & meta_ready(stage3) then
    from_stage3 := wait_count = 0 | FAULT = 6;
  endif;
  wait_after_pop := wait_count - (from_wait ? 1 : 0);
  stage3_to_wait := false;
  if stage3_valid & !from_stage3 & wait_after_pop < WAIT_DEPTH then
    stage3_to_wait := wait_count > 0 | !meta_ready(stage3);
  endif;
  stage3_free := !stage3_valid | from_stage3 | stage3_to_wait;

  transfer := read_valid & rd_ready;

  -- ==========================================================================
  -- Clock edge
  -- ==========================================================================

  -- Sector register loads and the slot is released
  if retire then
    assert sector_pass.age = 0 "a pass leaves before an older one";
    sector_valid := false;
    undefine sector_pass;
    retire_seq := (retire_seq + 1) % SEQUENCE;
    age_passes();
  endif;

  -- L2 takes the read, and the read register loads, metadata first
  if transfer then
    assert !l2_outstanding[read_id] "two outstanding reads share an ID";
    l2_outstanding[read_id] := true;
    l2_beat0_sent[read_id] := false;
    read_valid := false;
    undefine read_id;
  endif;
  if !read_valid then
    load_meta := false;
    for index : MetaLine do
      if !load_meta & meta_unsent[index] then
        load_meta := true;
        meta_line := index;
      endif;
    endfor;
    if load_meta then
      meta_unsent[meta_line] := false;
      read_valid := true;
      read_id := SLOTS + meta_line;
    elsif miss_count > 0 then
      read_valid := true;
      read_id := miss_queue[0].id;
      l2_set[miss_queue[0].id] := miss_queue[0].set;
      l2_tag[miss_queue[0].id] := miss_queue[0].tag;
      for i : 0..MISS_DEPTH-1 do
        if i + 1 < MISS_DEPTH then
          miss_queue[i] := miss_queue[i + 1];
        endif;
      endfor;
      undefine miss_queue[MISS_DEPTH-1];
      miss_count := miss_count - 1;
    endif;
  endif;

  -- Fill register written to the banks or the metadata macros
  if bank_fill_write then
    row_set := miss_table[fill_id].set;
    row_way := miss_table[fill_id].way;
    assert line_state[row_set][row_way] = PENDING "sector fill for a line that waits for no fill";
    assert l2_set[fill_id] = row_set & l2_tag[fill_id] = line_tag(row_set, row_way)
      "sector fill lands in a line of another sector";
    if fill_beat = 0 then
      bank_low[row_set][row_way] := l2_tag[fill_id];
    else
      bank_high[row_set][row_way] := l2_tag[fill_id];
      line_state[row_set][row_way] := VALID;
      undefine l2_set[fill_id];
      undefine l2_tag[fill_id];
      undefine miss_table[fill_id];
    endif;
    fill_valid := false;
  endif;
  if meta_row_write then
    assert meta_state[fill_id - SLOTS] = PENDING "metadata fill for a line that waits for no fill";
    if fill_row = 0 then
      fill_row := 1;
    else
      if fill_beat = 1 then
        meta_state[fill_id - SLOTS] := VALID;
      endif;
      fill_valid := false;
    endif;
  endif;
  if !fill_valid then
    undefine fill_id;
    undefine fill_beat;
    undefine fill_row;
  endif;
  read_priority := head_wants_read & bank_fill_write;

  -- Fill beat taken, then the L2 may present the next one
  if take_beat then
    assert port_beat = phase "a fill beat arrives out of phase";
    phase := 1 - phase;
    fill_valid := true;
    fill_id := port_id;
    fill_beat := port_beat;
    fill_row := 0;
    if port_beat = 1 then
      l2_outstanding[port_id] := false;
      undefine l2_beat0_sent[port_id];
    else
      l2_beat0_sent[port_id] := true;
    endif;
    port_valid := false;
    undefine port_id;
    undefine port_beat;
  endif;
  if fill > 0 then
    port_valid := true;
    port_id := fill - 1;
    port_beat := l2_beat0_sent[fill - 1] ? 1 : 0;
  endif;

  -- Head issues its bank read
  if issue then
    issued := fifo[0];
    if !issued.empty then
      assert !isundefined(bank_low[issued.set][issued.way]) & bank_low[issued.set][issued.way] = issued.tag
           & !isundefined(bank_high[issued.set][issued.way]) & bank_high[issued.set][issued.way] = issued.tag
        "a pass reads a line that holds another sector or is half filled";
    endif;
    for i : 0..SLOTS-1 do
      if i + 1 < SLOTS then
        fifo[i] := fifo[i + 1];
      endif;
    endfor;
    undefine fifo[SLOTS-1];
    fifo_count := fifo_count - 1;
    sector_valid := true;
    sector_pass := issued;
    if BACKPRESSURE then
      credits := credits - 1;
    endif;
  endif;
  if dequeue then
    credits := credits + 1;
  endif;

  held := tag_valid & !complete;
  ram_before := tag_ram;

  -- Tag macro write; a held pass loses that macro's read data
  if tag_write then
    tag_ram[write_set][write_way] := write_tag;
    if held & FAULT != 3 then
      tag_fresh[write_way] := false;
      undefine tag_read[write_way];
    endif;
    write_valid := false;
    undefine write_set;
    undefine write_way;
    undefine write_tag;
  endif;

  -- Tag stage completes into the pending FIFO
  if complete then
    fifo[fifo_count].empty := tag_pass.empty;
    fifo[fifo_count].age := tag_pass.age;
    if !tag_pass.empty then
      if allocate then
        line_state[tag_pass.set][row] := PENDING;
        undefine bank_low[tag_pass.set][row];
        undefine bank_high[tag_pass.set][row];
        round_robin[tag_pass.set] := (row + 1) % WAYS;
        miss_table[slot].set := tag_pass.set;
        miss_table[slot].way := row;
        write_valid := true;
        write_set := tag_pass.set;
        write_way := row;
        write_tag := tag_pass.tag;
        miss_queue[miss_count].id := slot;
        miss_queue[miss_count].set := tag_pass.set;
        miss_queue[miss_count].tag := tag_pass.tag;
        miss_count := miss_count + 1;
      endif;
      last_use[tag_pass.set][row] := write_seq;
      fifo[fifo_count].set := tag_pass.set;
      fifo[fifo_count].way := row;
      fifo[fifo_count].tag := tag_pass.tag;
    endif;
    fifo_count := fifo_count + 1;
    write_seq := (write_seq + 1) % SEQUENCE;
    tag_valid := false;
    undefine tag_pass;
    for w : Way do
      tag_fresh[w] := false;
    endfor;
    undefine tag_read;
    tag_decided := false;
    undefine tag_victim;
  endif;
  if decide then
    tag_decided := true;
    tag_victim := victim;
  endif;

  -- Tag stage loads and reads its set, or a held pass reads its set again.
  -- The read sees the macros before this edge's write.
  if in_load then
    tag_valid := true;
    tag_pass := stage4;
    undefine tag_pass.line;
    if !stage4.empty then
      read_tags(stage4.set, ram_before);
    endif;
  elsif tag_valid & !tag_pass.empty & !tag_decided & !data_ready & !tag_write then
    read_tags(tag_pass.set, ram_before);
  endif;

  -- Cycle 4 register loads from the wait FIFO head or the direct path
  if in_load then
    stage4_valid := false;
    undefine stage4;
  endif;
  if from_wait | from_stage3 then
    next4 := from_wait ? wait_fifo[0] : stage3;
    stage4_valid := true;
    stage4 := next4;
  endif;
  if from_wait then
    for i : 0..WAIT_DEPTH-1 do
      if i + 1 < WAIT_DEPTH then
        wait_fifo[i] := wait_fifo[i + 1];
      endif;
    endfor;
    undefine wait_fifo[WAIT_DEPTH-1];
    wait_count := wait_count - 1;
  endif;

  -- Cycle 3: compare, merge or allocate the metadata line
  if stage3_valid & !stage3.empty & (from_stage3 | stage3_to_wait) then
    if meta_state[stage3.line] = INVALID then
      meta_state[stage3.line] := PENDING;
      meta_unsent[stage3.line] := true;
    endif;
  endif;
  if stage3_to_wait then
    wait_fifo[wait_count] := stage3;
    wait_count := wait_count + 1;
  endif;
  if stage3_free then
    stage3_valid := false;
    undefine stage3;
  endif;

  -- New block pass from address generation
  if stage3_free & source > 0 then
    stage3 := incoming;
    stage3.empty := source = 1;
    stage3.age := passes_in_flight();
    stage3_valid := true;
  endif;

  if drain_mode then
    assert drain_cycles < DRAIN_LIMIT "the pipeline does not drain";
    drain_cycles := drain_cycles + 1;
    if idle() then
      drain_mode := false;
      undefine drain_cycles;
    endif;
  endif;
end;

-- ============================================================================
-- Cycles, by the inputs of the cycle
-- ============================================================================

-- fill: 0 no new beat, 1 + id the next beat of that read
function inputs_legal(rd_ready : boolean; fill : 0..IDS; dequeue : boolean) : boolean;
begin
  if fill > 0 then
    if port_valid | !l2_outstanding[fill - 1] then
      return false;
    endif;
    if !l2_beat0_sent[fill - 1] & l2_fill_in_progress() then
      return false;
    endif;
  endif;
  if drain_mode then
    if !rd_ready | (BACKPRESSURE & dequeue != (credits < RESULT_DEPTH)) then
      return false;
    endif;
    if fill = 0 & !port_valid & exists id : Id do
         l2_outstanding[id] & (l2_beat0_sent[id] | !l2_fill_in_progress()) endexists then
      return false;
    endif;
  endif;
  return !dequeue | (BACKPRESSURE & credits < RESULT_DEPTH);
end;

rule "source stops and the ports stay ready"
  !drain_mode & !idle()
==>
begin
  drain_mode := true;
  drain_cycles := 0;
end;

ruleset rd_ready : boolean; fill : 0..IDS; dequeue : boolean do
  rule "clk without a new pass"
    inputs_legal(rd_ready, fill, dequeue)
  ==>
  var
    incoming : Pass;
  begin
    clock(0, incoming, rd_ready, fill, dequeue);
  end;

  rule "clk with an empty pass"
    EMPTY_PASSES & !drain_mode & inputs_legal(rd_ready, fill, dequeue)
  ==>
  var
    incoming : Pass;
  begin
    clock(1, incoming, rd_ready, fill, dequeue);
  end;

  ruleset line : MetaLine; set : SetIndex; tag : Tag do
    rule "clk with a sector pass"
      !drain_mode & (!LINE_BY_SET | line = set % META_LINES) & inputs_legal(rd_ready, fill, dequeue)
    ==>
    var
      incoming : Pass;
    begin
      incoming.line := line;
      incoming.set := set;
      incoming.tag := tag;
      clock(2, incoming, rd_ready, fill, dequeue);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no sector in two lines of a set"
  forall s : SetIndex do forall a : Way do forall b : Way do
    (a != b & line_state[s][a] != INVALID & line_state[s][b] != INVALID)
      -> line_tag(s, a) != line_tag(s, b)
  endforall endforall endforall;
