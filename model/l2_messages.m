-- ============================================================================
-- l2_messages.m    L2 read and fill messages across a core reset
-- ============================================================================

-- Each rule is one message or one atomic step of a pass, and rst_n may pulse
-- between any two of them. The L2 takes reads when it likes and returns them
-- in any order, two beats per read. A pass reads its metadata row and looks
-- up its sector in one step. Left out: the split of a block into several
-- sector passes, empty passes, the result queue, bank conflicts and cycle
-- timing (tag_pipeline.m covers them), and the power-on reset, which is only
-- given with the L2 port idle and so equals the start state.

const
  META_LINES   : 2;
  META_ADDRS   : 3;
  WAYS         : 2;
  SECTOR_ADDRS : 3;
  SLOTS        : 2;
  WAIT_DEPTH   : 2;
  IDS          : SLOTS + META_LINES;
  MAX_PASSES   : WAIT_DEPTH + SLOTS;

  -- Fault switch, 0 for the design. Each other value must give an error:
  --   1  rst_n clears the outstanding-read count but keeps the beat phase
  --   2  a beat's drop is decided when it is written, not when it is taken
  --   3  new reads do not wait for the drain after rst_n
  --   4  rst_n clears the beat phase but keeps the count
  --   5  the L2 interleaves the beats of different reads
  FAULT        : 0;

type
  MetaLineIndex : 0..META_LINES-1;
  Way           : 0..WAYS-1;
  Slot          : 0..SLOTS-1;
  Id            : 0..IDS-1;
  SectorAddr    : scalarset(SECTOR_ADDRS);
  MetaAddr      : scalarset(META_ADDRS);
  Beat          : 0..1;
  Age           : 0..MAX_PASSES-1;
  LineState     : enum { INVALID, PENDING, VALID };

  MetaLine : record
    state    : LineState;
    addr     : MetaAddr;
    refs     : 0..WAIT_DEPTH;
    unsent   : boolean;
    low_half : boolean;
  end;

  SectorLine : record
    state    : LineState;
    tag      : SectorAddr;
    owner    : Slot;
    low_half : boolean;
  end;

  WaitEntry : record
    line   : MetaLineIndex;
    sector : SectorAddr;
    age    : Age;
  end;

  FifoEntry : record
    way : Way;
    sector : SectorAddr;
    age : Age;
  end;

  MissEntry : record
    id     : Slot;
    sector : SectorAddr;
  end;

  -- Read as the L2 holds it, with the ghost flag of a read made before rst_n
  L2Read : record
    outstanding : boolean;
    beat0_sent  : boolean;
    stale       : boolean;
    meta_addr   : MetaAddr;
    sector_addr : SectorAddr;
  end;

var
  -- Metadata cache and wait FIFO
  meta         : array [MetaLineIndex] of MetaLine;
  meta_rr      : MetaLineIndex;
  wait_fifo    : array [0..WAIT_DEPTH-1] of WaitEntry;
  wait_count   : 0..WAIT_DEPTH;

  -- Sector tags, one set
  lines        : array [Way] of SectorLine;
  way_rr       : Way;
  miss_table   : array [Slot] of Way;

  -- Pending FIFO
  fifo         : array [0..SLOTS-1] of FifoEntry;
  fifo_count   : 0..SLOTS;
  retire_slot  : Slot;

  -- L2 port
  miss_queue   : array [0..SLOTS-1] of MissEntry;
  miss_count   : 0..SLOTS;
  read_valid   : boolean;
  read_id      : Id;
  read_meta    : MetaAddr;
  read_sector  : SectorAddr;
  outstanding  : 0..IDS;
  phase        : Beat;
  drain        : boolean;
  fill_valid   : boolean;
  fill_id      : Id;
  fill_beat    : Beat;
  fill_drop    : boolean;
  fill_stale   : boolean;
  fill_meta    : MetaAddr;
  fill_sector  : SectorAddr;

  -- L2
  l2           : array [Id] of L2Read;

-- ============================================================================
-- Functions
-- ============================================================================

function passes_in_flight() : 0..MAX_PASSES;
begin
  return wait_count + fifo_count;
end;

function l2_reads() : 0..IDS;
var
  count : 0..IDS;
begin
  count := 0;
  for id : Id do
    if l2[id].outstanding then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function way_referenced(way : Way) : boolean;
begin
  for i : 0..SLOTS-1 do
    if i < fifo_count & fifo[i].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

function l2_beat_in_progress(exclude : Id) : boolean;
begin
  for id : Id do
    if id != exclude & l2[id].outstanding & l2[id].beat0_sent then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_meta_line(index : MetaLineIndex);
begin
  meta[index].state := INVALID;
  meta[index].refs := 0;
  meta[index].unsent := false;
  undefine meta[index].addr;
  undefine meta[index].low_half;
end;

procedure clear_sector_line(way : Way);
begin
  lines[way].state := INVALID;
  undefine lines[way].tag;
  undefine lines[way].owner;
  undefine lines[way].low_half;
end;

procedure clear_fill_register();
begin
  fill_valid := false;
  undefine fill_id;
  undefine fill_beat;
  undefine fill_drop;
  undefine fill_stale;
  undefine fill_meta;
  undefine fill_sector;
end;

procedure clear_read_register();
begin
  read_valid := false;
  undefine read_id;
  undefine read_meta;
  undefine read_sector;
end;

procedure clear_core();
begin
  for index : MetaLineIndex do
    clear_meta_line(index);
  endfor;
  for way : Way do
    clear_sector_line(way);
  endfor;
  meta_rr := 0;
  way_rr := 0;
  undefine miss_table;
  undefine wait_fifo;
  wait_count := 0;
  undefine fifo;
  fifo_count := 0;
  retire_slot := 0;
  undefine miss_queue;
  miss_count := 0;
  clear_read_register();
  clear_fill_register();
end;

-- Retire the oldest pass, already removed, and renumber the others
procedure retire_age(age : Age);
begin
  assert age = 0 "a pass leaves before an older one";
  for i : 0..WAIT_DEPTH-1 do
    if i < wait_count then
      wait_fifo[i].age := wait_fifo[i].age - 1;
    endif;
  endfor;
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
  clear_core();
  outstanding := 0;
  phase := 0;
  drain := false;
  for id : Id do
    l2[id].outstanding := false;
    undefine l2[id].beat0_sent;
    undefine l2[id].stale;
    undefine l2[id].meta_addr;
    undefine l2[id].sector_addr;
  endfor;
end;

-- ============================================================================
-- Metadata lookup, cycle 3
-- ============================================================================

ruleset address : MetaAddr; sector : SectorAddr do
  rule "pass enters the metadata cache"
    wait_count < WAIT_DEPTH
  ==>
  var
    found : boolean;
    line  : MetaLineIndex;
  begin
    found := false;
    for index : MetaLineIndex do
      if !found & meta[index].state != INVALID & meta[index].addr = address then
        found := true;
        line := index;
      endif;
    endfor;

    -- Allocation: invalid lines first, then round robin
    if !found then
      for index : MetaLineIndex do
        if !found & meta[index].state = INVALID then
          found := true;
          line := index;
        endif;
      endfor;
      for step : 0..META_LINES-1 do
        if !found & meta[(meta_rr + step) % META_LINES].state = VALID
                  & meta[(meta_rr + step) % META_LINES].refs = 0 then
          found := true;
          line := (meta_rr + step) % META_LINES;
          meta_rr := (line + 1) % META_LINES;
        endif;
      endfor;
      if found then
        meta[line].state := PENDING;
        meta[line].addr := address;
        meta[line].unsent := true;
        meta[line].low_half := false;
      endif;
    endif;

    -- No line free: the stage stalls
    if found then
      meta[line].refs := meta[line].refs + 1;
      wait_fifo[wait_count].line := line;
      wait_fifo[wait_count].sector := sector;
      wait_fifo[wait_count].age := passes_in_flight();
      wait_count := wait_count + 1;
    endif;
  end;
end;

-- ============================================================================
-- Metadata row read and sector tag lookup, cycles 4 and 5
-- ============================================================================

rule "wait FIFO head reads its code and looks up its sector"
  wait_count > 0 & meta[wait_fifo[0].line].state = VALID & fifo_count < SLOTS
==>
var
  found  : boolean;
  way    : Way;
  slot   : Slot;
  sector : SectorAddr;
begin
  sector := wait_fifo[0].sector;
  slot := (retire_slot + fifo_count) % SLOTS;
  found := false;
  for w : Way do
    if !found & lines[w].state != INVALID & lines[w].tag = sector then
      found := true;
      way := w;
    endif;
  endfor;

  if !found then
    for w : Way do
      if !found & lines[w].state = INVALID then
        found := true;
        way := w;
      endif;
    endfor;
    for step : 0..WAYS-1 do
      if !found & lines[(way_rr + step) % WAYS].state = VALID
                & !way_referenced((way_rr + step) % WAYS) then
        found := true;
        way := (way_rr + step) % WAYS;
        way_rr := (way + 1) % WAYS;
      endif;
    endfor;
    if found then
      lines[way].state := PENDING;
      lines[way].tag := sector;
      lines[way].owner := slot;
      lines[way].low_half := false;
      miss_table[slot] := way;
      miss_queue[miss_count].id := slot;
      miss_queue[miss_count].sector := sector;
      miss_count := miss_count + 1;
    endif;
  endif;

  -- No victim: the stage stalls
  if found then
    meta[wait_fifo[0].line].refs := meta[wait_fifo[0].line].refs - 1;
    fifo[fifo_count].way := way;
    fifo[fifo_count].sector := sector;
    fifo[fifo_count].age := wait_fifo[0].age;
    fifo_count := fifo_count + 1;
    for i : 0..WAIT_DEPTH-2 do
      wait_fifo[i] := wait_fifo[i + 1];
    endfor;
    undefine wait_fifo[WAIT_DEPTH-1];
    wait_count := wait_count - 1;
  endif;
end;

-- ============================================================================
-- Bank read and retire, cycles 6 and 7
-- ============================================================================

rule "pending FIFO head reads its line"
  fifo_count > 0 & lines[fifo[0].way].state = VALID
==>
var
  age : Age;
begin
  assert lines[fifo[0].way].tag = fifo[0].sector "a pass reads a line that holds another sector";
  age := fifo[0].age;
  for i : 0..SLOTS-2 do
    fifo[i] := fifo[i + 1];
  endfor;
  undefine fifo[SLOTS-1];
  fifo_count := fifo_count - 1;
  retire_slot := (retire_slot + 1) % SLOTS;
  retire_age(age);
end;

-- ============================================================================
-- L2 read channel
-- ============================================================================

rule "read register loads, metadata first"
  !read_valid & (!drain | FAULT = 3)
  & (exists index : MetaLineIndex do meta[index].unsent endexists | miss_count > 0)
==>
var
  done : boolean;
begin
  done := false;
  for index : MetaLineIndex do
    if !done & meta[index].unsent then
      done := true;
      meta[index].unsent := false;
      read_valid := true;
      read_id := SLOTS + index;
      read_meta := meta[index].addr;
    endif;
  endfor;
  if !done then
    read_valid := true;
    read_id := miss_queue[0].id;
    read_sector := miss_queue[0].sector;
    for i : 0..SLOTS-2 do
      miss_queue[i] := miss_queue[i + 1];
    endfor;
    undefine miss_queue[SLOTS-1];
    miss_count := miss_count - 1;
  endif;
end;

rule "L2 takes the read"
  read_valid
==>
begin
  assert !l2[read_id].outstanding "two outstanding reads share an ID";
  l2[read_id].outstanding := true;
  l2[read_id].beat0_sent := false;
  l2[read_id].stale := false;
  if read_id < SLOTS then
    l2[read_id].sector_addr := read_sector;
  else
    l2[read_id].meta_addr := read_meta;
  endif;
  outstanding := outstanding + 1;
  clear_read_register();
end;

-- ============================================================================
-- L2 fill channel
-- ============================================================================

ruleset id : Id; beat : Beat do
  rule "unit takes a fill beat"
    !fill_valid & l2[id].outstanding
    & (beat = 0 -> !l2[id].beat0_sent & (FAULT = 5 | !l2_beat_in_progress(id)))
    & (beat = 1 -> l2[id].beat0_sent)
  ==>
  begin
    assert beat = phase "a fill beat arrives out of phase";
    phase := 1 - phase;

    fill_valid := true;
    fill_id := id;
    fill_beat := beat;
    fill_drop := drain;
    fill_stale := l2[id].stale;
    if id < SLOTS then
      fill_sector := l2[id].sector_addr;
    else
      fill_meta := l2[id].meta_addr;
    endif;

    if beat = 0 then
      l2[id].beat0_sent := true;
    else
      assert outstanding > 0 "second beat with no read outstanding";
      outstanding := outstanding - 1;
      l2[id].outstanding := false;
      undefine l2[id].beat0_sent;
      undefine l2[id].stale;
      undefine l2[id].meta_addr;
      undefine l2[id].sector_addr;
    endif;
  end;
end;

rule "drain ends"
  drain & outstanding = 0
==>
begin
  drain := false;
end;

rule "fill register is written"
  fill_valid
==>
var
  way  : Way;
  line : MetaLineIndex;
  drop : boolean;
begin
  drop := (FAULT = 2) ? drain : fill_drop;
  if !drop then
    if fill_id < SLOTS then
      way := miss_table[fill_id];
      assert lines[way].state = PENDING & lines[way].owner = fill_id "sector fill for an ID with no read outstanding";
      assert lines[way].tag = fill_sector "sector fill lands in a line of another sector";
      assert !fill_stale "fill of a read made before rst_n lands in a new line";
      if fill_beat = 0 then
        lines[way].low_half := true;
      else
        assert lines[way].low_half "second beat written without a first";
        lines[way].state := VALID;
        undefine lines[way].owner;
        undefine lines[way].low_half;
      endif;
    else
      line := fill_id - SLOTS;
      assert meta[line].state = PENDING & !meta[line].unsent "metadata fill for a line with no read outstanding";
      assert meta[line].addr = fill_meta "metadata fill lands in a line of another address";
      assert !fill_stale "metadata fill of a read made before rst_n lands in a new line";
      if fill_beat = 0 then
        meta[line].low_half := true;
      else
        assert meta[line].low_half "second metadata beat written without a first";
        meta[line].state := VALID;
        undefine meta[line].low_half;
      endif;
    endif;
  endif;
  clear_fill_register();
end;

-- ============================================================================
-- Resets and invalidate
-- ============================================================================

rule "rst_n pulse"
  true
==>
begin
  clear_core();
  for id : Id do
    if l2[id].outstanding then
      l2[id].stale := true;
    endif;
  endfor;
  if FAULT = 1 then
    outstanding := 0;
  endif;
  if FAULT = 4 then
    phase := 0;
  endif;
  drain := true;
end;

rule "invalidate clears every line"
  passes_in_flight() = 0 & !read_valid & miss_count = 0 & outstanding = 0 & !fill_valid
  & (exists index : MetaLineIndex do meta[index].state != INVALID endexists
     | exists way : Way do lines[way].state != INVALID endexists)
==>
begin
  for index : MetaLineIndex do
    clear_meta_line(index);
  endfor;
  for way : Way do
    clear_sector_line(way);
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Consistency of the counters, so a fault run ends on what the ports show
invariant "count equals the reads the L2 holds"
  FAULT = 0 -> outstanding = l2_reads();

invariant "no beat phase without an outstanding read"
  FAULT = 0 -> (outstanding = 0 -> phase = 0);

invariant "one line for each metadata address"
  forall a : MetaLineIndex do forall b : MetaLineIndex do
    (a != b & meta[a].state != INVALID & meta[b].state != INVALID) -> meta[a].addr != meta[b].addr
  endforall endforall;

invariant "one line for each sector"
  forall a : Way do forall b : Way do
    (a != b & lines[a].state != INVALID & lines[b].state != INVALID) -> lines[a].tag != lines[b].tag
  endforall endforall;

liveness "the unit can always return to idle"
  passes_in_flight() = 0 & outstanding = 0 & !read_valid & !fill_valid & !drain;
