-- Clocks and DRAM timing are abstract: each unit moves in rules of its own, so
-- every relative speed of mclk and fclk and every command delay is covered. An
-- entry's ages are flags that may rise at any time while it waits, in arrival
-- order. At most one write in flight carries data 1, so a read that returns
-- another write's line, or the old one, shows as a wrong bit at the mesh.

const
  READ_ENTRIES: 1;
  WRITE_ENTRIES: 2;
  SLOTS: 2;
  LINES: 2;
  READ_BUFFER_LINES: 1;
  READ_RETURN: false;
  RETURN_BUFFERS: 1;
  WRITE_HIGH: 2;
  WRITE_LOW: 1;
  DRAIN_WRITES: 1;
  STARVATION: true;
  QUIET: true;
  -- the mesh frees a read-return buffer only while none of its writes is outstanding, and
  -- then reads only the first line and writes only the last
  RETURNS_AFTER_WRITES: false;

  -- broken rules, each of which must fail
  FIXED: 0;
  WRITE_AFTER_DATA: 1;
  DRAIN_END_WATERMARK: 2;
  DRAIN_END_ANY_READ_AGE: 3;
  STARVE_NONE: 4;
  STARVE_SAME_MODE: 5;
  SEQUENCE_UNLATCHED: 6;
  STARVE_COLUMN_ONLY: 7;
  NO_IDLE_WRITE: 8;
  PROMOTE_DIRECT_ONLY: 9;
  FULL_BUFFER_COUNTS: 10;
  STARVE_FULL_BUFFER: 11;
  VARIANT: FIXED;

  ENTRIES: READ_ENTRIES + WRITE_ENTRIES;
  FIFO_DEPTH: READ_ENTRIES + WRITE_ENTRIES;
  TAGS: READ_ENTRIES + READ_BUFFER_LINES;
  SEQUENCE_MODULUS: 2 * SLOTS;

type
  line_t: 0 .. LINES - 1;
  entry_t: 0 .. ENTRIES - 1;
  slot_t: 0 .. SLOTS - 1;
  tag_t: 0 .. TAGS - 1;
  sequence_t: 0 .. SEQUENCE_MODULUS - 1;
  mode_t: enum { READ_MODE, DRAIN_MODE };

  request_t: record
    write: boolean;
    line: line_t;
    slot: slot_t;
    tag: tag_t;
  end;

  entry_record: record
    valid: boolean;
    line: line_t;
    rank: entry_t;
    waits: boolean;
    dependency: entry_t;
    last: boolean;
    slot: slot_t;
    sequence: sequence_t;
    complete: boolean;
    tag: tag_t;
    aged: boolean;
    starved: boolean;
  end;

  mesh_write_record: record
    data: boolean;
    beats: 0 .. 1;
  end;

  mesh_read_record: record
    outstanding: boolean;
    expect: boolean;
    beats: 0 .. 1;
  end;

  buffered_line: record
    tag: tag_t;
    data: boolean;
  end;

var
  -- mesh
  mesh_read_credits: 0 .. READ_ENTRIES;
  mesh_write_credits: 0 .. WRITE_ENTRIES;
  mesh_data_credits: 0 .. 2 * WRITE_ENTRIES;
  mesh_latest: array [line_t] of boolean;
  mesh_writes: array [0 .. WRITE_ENTRIES - 1] of mesh_write_record;
  mesh_write_count: 0 .. WRITE_ENTRIES;
  mesh_reads: array [tag_t] of mesh_read_record;
  mesh_line_open: boolean;
  mesh_return_used: 0 .. RETURN_BUFFERS;
  mesh_quiet: boolean;

  -- fclk side
  slot_free: array [slot_t] of boolean;
  slot_beats: array [slot_t] of 0 .. 2;
  slot_data: array [slot_t] of boolean;
  awaiting: array [0 .. SLOTS - 1] of slot_t;
  awaiting_count: 0 .. SLOTS;
  lines_complete: sequence_t;
  held: array [0 .. WRITE_ENTRIES - 1] of request_t;
  held_count: 0 .. WRITE_ENTRIES;
  fifo: array [0 .. FIFO_DEPTH - 1] of request_t;
  fifo_count: 0 .. FIFO_DEPTH;
  release: array [0 .. SLOTS - 1] of slot_t;
  release_count: 0 .. SLOTS;
  return_credits: 0 .. RETURN_BUFFERS;
  return_beat: 0 .. 1;

  -- mclk side
  lines_complete_mclk: sequence_t;
  write_sequence: sequence_t;
  entry: array [entry_t] of entry_record;
  mode: mode_t;
  drained: 0 .. DRAIN_WRITES;
  bank_open: boolean;
  open_row: line_t;
  read_buffer: array [0 .. READ_BUFFER_LINES - 1] of buffered_line;
  read_buffer_count: 0 .. READ_BUFFER_LINES;

  dram: array [line_t] of boolean;

-- queue state

function is_write(e: entry_t): boolean;
begin
  return e >= READ_ENTRIES;
end;

function count_passed(e: entry_t): boolean;
var distance: 0 .. SEQUENCE_MODULUS - 1;
begin
  distance := (lines_complete_mclk + SEQUENCE_MODULUS - entry[e].sequence) % SEQUENCE_MODULUS;
  return distance >= 1 & distance <= SLOTS;
end;

-- younger writes to other rows can pass a waiting write by any number of lines,
-- so the comparison holds only when the count first passes the entry, and the
-- entry keeps the result
procedure update_complete();
begin
  for e: entry_t do
    if is_write(e) & entry[e].valid then
      if VARIANT = SEQUENCE_UNLATCHED then
        entry[e].complete := count_passed(e);
      elsif !entry[e].complete then
        if count_passed(e) then
          entry[e].complete := true;
          undefine entry[e].sequence;
        end;
      end;
    end;
  end;
end;

function data_complete(e: entry_t): boolean;
begin
  return entry[e].complete;
end;

function ready(e: entry_t): boolean;
begin
  if !entry[e].valid | entry[e].waits then
    return false;
  end;
  if is_write(e) then
    return data_complete(e);
  end;
  return true;
end;

-- no read can issue while the read buffer is full
function read_buffer_full(): boolean;
begin
  return read_buffer_count = READ_BUFFER_LINES;
end;

-- each queue offers its oldest starved entry once its dependency is clear, a write once its
-- data is complete and a read while the read buffer has room, and the older offer is kept
function starved_offer(e: entry_t): boolean;
begin
  if !STARVATION | !entry[e].valid | !entry[e].starved | entry[e].waits then
    return false;
  end;
  if exists o: entry_t do
       is_write(o) = is_write(e) & entry[o].valid & entry[o].starved & entry[o].rank < entry[e].rank
     end then
    return false;
  end;
  if is_write(e) then
    return data_complete(e);
  end;
  return VARIANT = STARVE_FULL_BUFFER | !read_buffer_full();
end;

function kept(e: entry_t): boolean;
begin
  return starved_offer(e) &
         !exists o: entry_t do o != e & starved_offer(o) & entry[o].rank < entry[e].rank end;
end;

function other_kept(e: entry_t): boolean;
begin
  return exists s: entry_t do s != e & kept(s) end;
end;

-- the kept entry holds back every command of every other entry
function starvation_blocks(e: entry_t): boolean;
begin
  if VARIANT = STARVE_NONE | VARIANT = STARVE_COLUMN_ONLY then
    return false;
  end;
  return other_kept(e);
end;

-- reads that cannot issue for want of read-buffer room count for no drain rule
function read_queue_empty(): boolean;
begin
  if VARIANT != FULL_BUFFER_COUNTS & read_buffer_full() then
    return true;
  end;
  return forall r: entry_t do is_write(r) | !entry[r].valid end;
end;

function write_count(): 0 .. WRITE_ENTRIES;
var count: 0 .. WRITE_ENTRIES;
begin
  count := 0;
  for w: entry_t do
    if is_write(w) & entry[w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function waits_on_write(r: entry_t): boolean;
begin
  return entry[r].valid & entry[r].waits & is_write(entry[r].dependency);
end;

-- a read is promoted while a later write to its line is queued, which cannot issue before it
function promoted(r: entry_t): boolean;
begin
  if VARIANT = PROMOTE_DIRECT_ONLY then
    return exists w: entry_t do
      is_write(w) & entry[w].valid & entry[w].waits & entry[w].dependency = r
    end;
  end;
  return exists w: entry_t do
    is_write(w) & entry[w].valid & entry[w].line = entry[r].line & entry[w].rank > entry[r].rank
  end;
end;

function dependency_pending(): boolean;
begin
  return exists r: entry_t do
    !is_write(r) & waits_on_write(r) & data_complete(entry[r].dependency)
  end;
end;

function read_waits_on_any_write(): boolean;
begin
  return exists r: entry_t do !is_write(r) & waits_on_write(r) end;
end;

function write_ready(): boolean;
begin
  return exists w: entry_t do is_write(w) & ready(w) & !starvation_blocks(w) end;
end;

function read_aged(independent: boolean): boolean;
begin
  if VARIANT != FULL_BUFFER_COUNTS & read_buffer_full() then
    return false;
  end;
  return exists r: entry_t do
    !is_write(r) & entry[r].valid & entry[r].aged & (!independent | !waits_on_write(r))
  end;
end;

-- sequence numbers are only compared by difference, so every count is kept
-- relative to the mclk copy of lines_complete; this leaves one state per rotation
procedure rebase();
var base: sequence_t;
begin
  base := lines_complete_mclk;
  lines_complete := (lines_complete + SEQUENCE_MODULUS - base) % SEQUENCE_MODULUS;
  write_sequence := (write_sequence + SEQUENCE_MODULUS - base) % SEQUENCE_MODULUS;
  for e: entry_t do
    if is_write(e) & entry[e].valid then
      if !isundefined(entry[e].sequence) then
        entry[e].sequence := (entry[e].sequence + SEQUENCE_MODULUS - base) % SEQUENCE_MODULUS;
      end;
    end;
  end;
  lines_complete_mclk := 0;
end;

-- mode

function next_mode(): mode_t;
var
  start: boolean;
  finish: boolean;
  hold: boolean;
  writes: 0 .. DRAIN_WRITES;
begin
  writes := 0;
  if mode = DRAIN_MODE then
    writes := drained;
  end;
  if VARIANT = DRAIN_END_WATERMARK then
    start := write_count() >= WRITE_HIGH | dependency_pending();
    finish := write_count() <= WRITE_LOW;
    hold := false;
  elsif VARIANT = DRAIN_END_ANY_READ_AGE then
    start := write_count() >= WRITE_HIGH | read_waits_on_any_write();
    finish := write_count() <= WRITE_LOW | !write_ready() | writes >= DRAIN_WRITES | read_aged(false);
    hold := false;
  else
    start := write_count() >= WRITE_HIGH | dependency_pending();
    finish := write_count() <= WRITE_LOW | !write_ready() | writes >= DRAIN_WRITES | read_aged(true);
    hold := dependency_pending();
  end;
  if hold | ((mode = DRAIN_MODE | start) & !finish) then
    return DRAIN_MODE;
  end;
  return READ_MODE;
end;

procedure settle();
var next: mode_t;
begin
  next := next_mode();
  if next = DRAIN_MODE & mode = READ_MODE then
    drained := 0;
  end;
  mode := next;
end;

-- a write is picked outside a drain only when the read queue is empty
function eligible(e: entry_t; speculative: boolean): boolean;
begin
  if !ready(e) | starvation_blocks(e) then
    return false;
  end;
  if VARIANT != STARVE_NONE & VARIANT != STARVE_SAME_MODE & kept(e) then
    return true;
  end;
  if is_write(e) then
    return mode = DRAIN_MODE | (VARIANT != NO_IDLE_WRITE & read_queue_empty());
  end;
  if mode = READ_MODE then
    return true;
  end;
  if VARIANT = DRAIN_END_WATERMARK then
    return false;
  end;
  return promoted(e) | (speculative & bank_open & open_row = entry[e].line);
end;

procedure check_starvation_hold(e: entry_t);
begin
  if other_kept(e) then
    error "command for an entry other than the kept starved entry";
  end;
end;

-- the last-arrival flags and dependencies change only at queue write and grant
procedure check_dependencies();
begin
  for e: entry_t do
    if entry[e].valid then
      for o: entry_t do
        if o != e & entry[o].valid & entry[o].line = entry[e].line then
          if entry[o].rank > entry[e].rank & entry[e].last then
            error "last-arrival flag on an entry with a younger entry of its line";
          end;
          if entry[o].rank < entry[e].rank then
            if !entry[e].waits then
              error "entry with an older entry of its line and no dependency";
            elsif entry[o].rank > entry[entry[e].dependency].rank then
              error "dependency is not the youngest older entry of the line";
            end;
          end;
        end;
      end;
      if entry[e].waits then
        if !entry[entry[e].dependency].valid | entry[entry[e].dependency].line != entry[e].line
           | entry[entry[e].dependency].rank >= entry[e].rank then
          error "dependency on an entry that is not an older request to the line";
        end;
      end;
    end;
  end;
  for l: line_t do
    if (exists e: entry_t do entry[e].valid & entry[e].line = l end)
       & !(exists e: entry_t do entry[e].valid & entry[e].line = l & entry[e].last end) then
      error "queued line with no last-arrival flag";
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  for o: entry_t do
    if o != e & entry[o].valid then
      if entry[o].waits & entry[o].dependency = e then
        entry[o].waits := false;
        undefine entry[o].dependency;
      end;
      if entry[o].rank > entry[e].rank then
        entry[o].rank := entry[o].rank - 1;
      end;
    end;
  end;
  undefine entry[e];
  entry[e].valid := false;
  check_dependencies();
end;

-- mesh and fclk side

function tracked_value_live(): boolean;
begin
  for l: line_t do
    if mesh_latest[l] | dram[l] then
      return true;
    end;
  end;
  for s: slot_t do
    if !slot_free[s] & !isundefined(slot_data[s]) then
      if slot_data[s] then
        return true;
      end;
    end;
  end;
  for i: 0 .. WRITE_ENTRIES - 1 do
    if i < mesh_write_count then
      if mesh_writes[i].data then
        return true;
      end;
    end;
  end;
  for t: tag_t do
    if mesh_reads[t].outstanding then
      if mesh_reads[t].expect then
        return true;
      end;
    end;
  end;
  for i: 0 .. READ_BUFFER_LINES - 1 do
    if i < read_buffer_count then
      if read_buffer[i].data then
        return true;
      end;
    end;
  end;
  return false;
end;

-- credits reach the mesh at once; a late credit is the mesh waiting to send

procedure read_credit();
begin
  if mesh_read_credits = READ_ENTRIES then
    error "read credit beyond the queue depth";
  end;
  mesh_read_credits := mesh_read_credits + 1;
end;

procedure write_credit();
begin
  if mesh_write_credits = WRITE_ENTRIES then
    error "write credit beyond the queue depth";
  end;
  mesh_write_credits := mesh_write_credits + 1;
end;

procedure data_credits();
var owing: 0 .. 2 * WRITE_ENTRIES;
begin
  owing := 2 * mesh_write_count;
  if mesh_write_count > 0 then
    owing := owing - mesh_writes[0].beats;
  end;
  if mesh_data_credits + 2 > owing then
    error "data credit with no write owing data";
  end;
  mesh_data_credits := mesh_data_credits + 2;
end;

procedure fifo_push(request: request_t);
begin
  if fifo_count = FIFO_DEPTH then
    error "request fifo overflow";
  end;
  fifo[fifo_count] := request;
  fifo_count := fifo_count + 1;
end;

startstate "link up"
begin
  mesh_read_credits := READ_ENTRIES;
  mesh_write_credits := WRITE_ENTRIES;
  mesh_data_credits := 0;
  for l: line_t do
    mesh_latest[l] := false;
    dram[l] := false;
  end;
  undefine mesh_writes;
  mesh_write_count := 0;
  for t: tag_t do
    undefine mesh_reads[t];
    mesh_reads[t].outstanding := false;
  end;
  mesh_line_open := false;
  mesh_return_used := 0;
  mesh_quiet := false;

  for s: slot_t do
    slot_free[s] := true;
  end;
  undefine slot_beats;
  undefine slot_data;
  undefine awaiting;
  awaiting_count := 0;
  lines_complete := 0;
  undefine held;
  held_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine release;
  release_count := 0;
  return_credits := RETURN_BUFFERS;
  return_beat := 0;

  lines_complete_mclk := 0;
  write_sequence := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  mode := READ_MODE;
  drained := 0;
  bank_open := false;
  undefine open_row;
  undefine read_buffer;
  read_buffer_count := 0;
end;

ruleset l: line_t do
  rule "mesh sends a read"
    !mesh_quiet & mesh_read_credits > 0 & (!RETURNS_AFTER_WRITES | l = 0)
  ==>
  var
    request: request_t;
    found: boolean;
  begin
    found := false;
    for t: tag_t do
      if !found & !mesh_reads[t].outstanding then
        found := true;
        mesh_reads[t].outstanding := true;
        mesh_reads[t].expect := mesh_latest[l];
        mesh_reads[t].beats := 0;
        request.tag := t;
      end;
    end;
    assert found "mesh has more reads in flight than tags";
    mesh_read_credits := mesh_read_credits - 1;
    request.write := false;
    request.line := l;
    undefine request.slot;
    fifo_push(request);
  end;
end;

ruleset l: line_t; data: boolean do
  rule "mesh sends a write"
    !mesh_quiet & mesh_write_credits > 0 & (!data | !tracked_value_live())
    & (!RETURNS_AFTER_WRITES | l = LINES - 1)
  ==>
  var
    request: request_t;
    found: boolean;
  begin
    mesh_write_credits := mesh_write_credits - 1;
    mesh_latest[l] := data;
    mesh_writes[mesh_write_count].data := data;
    mesh_writes[mesh_write_count].beats := 0;
    mesh_write_count := mesh_write_count + 1;

    found := false;
    for s: slot_t do
      if !found & slot_free[s] then
        found := true;
        slot_free[s] := false;
        slot_beats[s] := 0;
        undefine slot_data[s];
        request.slot := s;
      end;
    end;
    if !found then
      error "write accepted with no free slot";
    end;
    awaiting[awaiting_count] := request.slot;
    awaiting_count := awaiting_count + 1;
    data_credits();
    request.write := true;
    request.line := l;
    undefine request.tag;
    if VARIANT = WRITE_AFTER_DATA then
      held[held_count] := request;
      held_count := held_count + 1;
    else
      fifo_push(request);
    end;
  end;
end;

-- the liveness property is checked from every state, so it must also hold in the
-- states after the mesh stops sending requests, where later traffic cannot help
rule "mesh stops sending requests"
  QUIET & !mesh_quiet
==>
begin
  mesh_quiet := true;
end;

rule "mesh sends a data beat"
  mesh_data_credits > 0 & mesh_write_count > 0
==>
var
  slot: slot_t;
begin
  mesh_data_credits := mesh_data_credits - 1;
  if awaiting_count = 0 then
    error "data beat with no write awaiting data";
  end;
  slot := awaiting[0];
  if slot_beats[slot] = 0 then
    slot_data[slot] := mesh_writes[0].data;
  elsif slot_data[slot] != mesh_writes[0].data then
    error "beats of one line from two writes";
  end;
  slot_beats[slot] := slot_beats[slot] + 1;

  if mesh_writes[0].beats = 0 then
    mesh_writes[0].beats := 1;
  else
    for i: 0 .. WRITE_ENTRIES - 1 do
      if i + 1 < mesh_write_count then
        mesh_writes[i] := mesh_writes[i + 1];
      end;
    end;
    undefine mesh_writes[mesh_write_count - 1];
    mesh_write_count := mesh_write_count - 1;
  end;

  if slot_beats[slot] = 2 then
    for i: 0 .. SLOTS - 1 do
      if i + 1 < awaiting_count then
        awaiting[i] := awaiting[i + 1];
      end;
    end;
    undefine awaiting[awaiting_count - 1];
    awaiting_count := awaiting_count - 1;
    lines_complete := (lines_complete + 1) % SEQUENCE_MODULUS;
    if VARIANT = WRITE_AFTER_DATA then
      fifo_push(held[0]);
      for i: 0 .. WRITE_ENTRIES - 1 do
        if i + 1 < held_count then
          held[i] := held[i + 1];
        end;
      end;
      undefine held[held_count - 1];
      held_count := held_count - 1;
    end;
  end;
end;

rule "slot back on the free list"
  release_count > 0
==>
var slot: slot_t;
begin
  slot := release[0];
  for i: 0 .. SLOTS - 1 do
    if i + 1 < release_count then
      release[i] := release[i + 1];
    end;
  end;
  undefine release[release_count - 1];
  release_count := release_count - 1;
  if slot_free[slot] then
    error "slot released twice";
  end;
  slot_free[slot] := true;
  undefine slot_beats[slot];
  undefine slot_data[slot];
  write_credit();
end;

-- read return

rule "read return beat"
  read_buffer_count > 0 & return_credits > 0
==>
var
  tag: tag_t;
  data: boolean;
begin
  tag := read_buffer[0].tag;
  data := read_buffer[0].data;
  return_credits := return_credits - 1;

  if !mesh_reads[tag].outstanding then
    error "read return with no read outstanding for its tag";
  end;
  if mesh_reads[tag].beats != return_beat | (return_beat = 0 & mesh_line_open) then
    error "read return beats out of order";
  end;
  if data != mesh_reads[tag].expect then
    error "read returned data other than the last earlier write to its line";
  end;
  if mesh_return_used = RETURN_BUFFERS then
    error "read return beat with no mesh buffer";
  end;
  mesh_return_used := mesh_return_used + 1;

  if return_beat = 0 then
    return_beat := 1;
    mesh_reads[tag].beats := 1;
    mesh_line_open := true;
  else
    return_beat := 0;
    mesh_line_open := false;
    undefine mesh_reads[tag];
    mesh_reads[tag].outstanding := false;
    for i: 0 .. READ_BUFFER_LINES - 1 do
      if i + 1 < read_buffer_count then
        read_buffer[i] := read_buffer[i + 1];
      end;
    end;
    undefine read_buffer[read_buffer_count - 1];
    read_buffer_count := read_buffer_count - 1;
  end;
end;

rule "mesh frees a return buffer"
  mesh_return_used > 0 & (!RETURNS_AFTER_WRITES | mesh_write_credits = WRITE_ENTRIES)
==>
begin
  mesh_return_used := mesh_return_used - 1;
  if return_credits = RETURN_BUFFERS then
    error "return credit beyond the mesh buffers";
  end;
  return_credits := return_credits + 1;
end;

-- mclk side

rule "queue write"
  fifo_count > 0
==>
var
  request: request_t;
  target: entry_t;
  found: boolean;
  rank: 0 .. ENTRIES;
begin
  request := fifo[0];
  for i: 0 .. FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;

  found := false;
  rank := 0;
  for e: entry_t do
    if entry[e].valid then
      rank := rank + 1;
    elsif !found & is_write(e) = request.write then
      found := true;
      target := e;
    end;
  end;
  if !found then
    error "queue write into a full queue";
  end;

  entry[target].valid := true;
  entry[target].line := request.line;
  entry[target].rank := rank;
  entry[target].waits := false;
  for o: entry_t do
    if o != target & entry[o].valid & entry[o].last & entry[o].line = request.line then
      entry[target].waits := true;
      entry[target].dependency := o;
      entry[o].last := false;
    end;
  end;
  entry[target].last := true;
  check_dependencies();
  entry[target].aged := false;
  entry[target].starved := false;
  if request.write then
    entry[target].slot := request.slot;
    entry[target].sequence := write_sequence;
    entry[target].complete := false;
    write_sequence := (write_sequence + 1) % SEQUENCE_MODULUS;
    update_complete();
  else
    entry[target].tag := request.tag;
  end;
  settle();
end;

rule "lines complete cross to mclk"
  lines_complete_mclk != lines_complete
==>
begin
  lines_complete_mclk := lines_complete;
  rebase();
  update_complete();
  settle();
end;

ruleset e: entry_t do
  rule "read reaches drain_read_age"
    !is_write(e) & entry[e].valid & !entry[e].aged &
    forall o: entry_t do
      (!is_write(o) & entry[o].valid & entry[o].rank < entry[e].rank) -> entry[o].aged
    end
  ==>
  begin
    entry[e].aged := true;
    settle();
  end;

  rule "entry reaches starve_age"
    STARVATION & entry[e].valid & !entry[e].starved &
    forall o: entry_t do
      (entry[o].valid & entry[o].rank < entry[e].rank) -> entry[o].starved
    end
  ==>
  begin
    entry[e].starved := true;
    settle();
  end;
end;

ruleset e: entry_t; speculative: boolean do
  rule "activate"
    (!speculative | !is_write(e)) & entry[e].valid & !bank_open & eligible(e, speculative)
  ==>
  begin
    check_starvation_hold(e);
    bank_open := true;
    open_row := entry[e].line;
    settle();
  end;

  rule "precharge for a row miss"
    (!speculative | !is_write(e)) & entry[e].valid & bank_open & open_row != entry[e].line & eligible(e, speculative)
  ==>
  begin
    check_starvation_hold(e);
    bank_open := false;
    undefine open_row;
    settle();
  end;

  rule "column command"
    (!speculative | !is_write(e)) & entry[e].valid & bank_open & open_row = entry[e].line &
    (is_write(e) | !read_buffer_full()) & eligible(e, speculative) &
    !(VARIANT = STARVE_COLUMN_ONLY & other_kept(e))
  ==>
  var slot: slot_t;
  begin
    check_starvation_hold(e);
    for o: entry_t do
      if o != e & entry[o].valid & entry[o].line = entry[e].line & entry[o].rank < entry[e].rank then
        error "column command ahead of an older request to its line";
      end;
    end;
    if is_write(e) then
      slot := entry[e].slot;
      if slot_free[slot] | slot_beats[slot] != 2 then
        error "write command before its line is complete";
      end;
      -- the burst reads the slot later, and the slot stays owned until it is released
      dram[entry[e].line] := slot_data[slot];
      release[release_count] := slot;
      release_count := release_count + 1;
      if mode = DRAIN_MODE & drained < DRAIN_WRITES then
        drained := drained + 1;
      end;
    else
      if READ_RETURN then
        read_buffer[read_buffer_count].tag := entry[e].tag;
        read_buffer[read_buffer_count].data := dram[entry[e].line];
        read_buffer_count := read_buffer_count + 1;
      else
        if dram[entry[e].line] != mesh_reads[entry[e].tag].expect then
          error "read returned data other than the last earlier write to its line";
        end;
        undefine mesh_reads[entry[e].tag];
        mesh_reads[entry[e].tag].outstanding := false;
      end;
      read_credit();
    end;
    free_entry(e);
    settle();
  end;
end;

rule "page close"
  bank_open & forall e: entry_t do !(entry[e].valid & entry[e].line = open_row) end
==>
begin
  bank_open := false;
  undefine open_row;
  settle();
end;

-- ownership

function slot_owners(s: slot_t): 0 .. 2 * (SLOTS + FIFO_DEPTH + ENTRIES);
var count: 0 .. 2 * (SLOTS + FIFO_DEPTH + ENTRIES);
begin
  count := 0;
  if slot_free[s] then
    count := count + 1;
  end;
  for i: 0 .. WRITE_ENTRIES - 1 do
    if i < held_count then
      if held[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for i: 0 .. FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].write then
        if fifo[i].slot = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if is_write(e) & entry[e].valid then
      if entry[e].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for i: 0 .. SLOTS - 1 do
    if i < release_count then
      if release[i] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reads_in_block(): 0 .. FIFO_DEPTH + ENTRIES;
var count: 0 .. FIFO_DEPTH + ENTRIES;
begin
  count := 0;
  for i: 0 .. FIFO_DEPTH - 1 do
    if i < fifo_count then
      if !fifo[i].write then
        count := count + 1;
      end;
    end;
  end;
  for e: entry_t do
    if !is_write(e) & entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function slots_held(): 0 .. SLOTS;
var count: 0 .. SLOTS;
begin
  count := 0;
  for s: slot_t do
    if !slot_free[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset s: slot_t do
  invariant "every slot has exactly one owner"
    slot_owners(s) = 1;
end;

invariant "awaiting slots belong to writes not yet issued"
  forall i: 0 .. SLOTS - 1 do
    i < awaiting_count -> (!slot_free[awaiting[i]] & slot_beats[awaiting[i]] < 2)
  end;

invariant "read credits are conserved"
  mesh_read_credits + reads_in_block() = READ_ENTRIES;

invariant "write credits are conserved"
  mesh_write_credits + slots_held() = WRITE_ENTRIES;

liveness "every accepted request can complete"
  fifo_count = 0 & held_count = 0 & release_count = 0
  & read_buffer_count = 0 & mesh_write_count = 0
  & forall e: entry_t do !entry[e].valid end;
