-- One rule firing is one mclk cycle. One bank with one row holds the single
-- line, so every command conflicts with every other by the same-bank relation.
-- The observer keeps the DRAM's own state and the cycles since each command
-- kind, and knows nothing of the timers.

const
  READ_ENTRIES: 1;
  WRITE_ENTRIES: 2;

  -- every spacing is above the two-cycle mask, so each one rests on its timer
  T_RCD: 4;
  T_RP: 5;
  T_RAS: 6;
  T_RC: 11;
  T_BURST: 4;
  T_RTW: 5;
  T_WTR: 6;
  T_WR: 7;
  T_RTP: 4;

  -- broken rules, each of which must fail
  FIXED: 0;
  MASK_ONE_CYCLE: 1;
  NO_GRANT_MASK: 2;
  WRITE_DEPENDENCY_ONLY: 3;
  TIMER_LOAD_SHORT: 4;
  VARIANT: FIXED;

  ENTRIES: READ_ENTRIES + WRITE_ENTRIES;
  TIMER_MAX: 9;
  SINCE_MAX: 11;

type
  entry_t: 0 .. ENTRIES - 1;
  command_t: enum { NONE, ACT, PRE, RD, WR };
  timer_t: 0 .. TIMER_MAX;
  since_t: 0 .. SINCE_MAX;
  arrival_t: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };

  entry_record: record
    valid: boolean;
    rank: entry_t;
    waits: boolean;
    dependency: entry_t;
    last: boolean;
    complete: boolean;
    data: boolean;
    expect: boolean;
    ready: boolean;
    command: command_t;
    wait: 0 .. 2;
  end;

var
  entry: array [entry_t] of entry_record;
  grant_q: command_t;
  grant_qq: command_t;
  bank_open: boolean;
  close_pending: boolean;
  page_close_ready: boolean;
  act_timer: timer_t;
  pre_timer: timer_t;
  rd_timer: timer_t;
  wr_timer: timer_t;

  -- observer
  dram_open: boolean;
  dram_data: boolean;
  latest: boolean;
  since: array [command_t] of since_t;

function is_write(e: entry_t): boolean;
begin
  return e >= READ_ENTRIES;
end;

function is_column(command: command_t): boolean;
begin
  return command = RD | command = WR;
end;

-- command to command spacing in one bank
function spacing(earlier: command_t; later: command_t): since_t;
begin
  switch earlier
  case ACT:
    switch later
    case ACT: return T_RC;
    case PRE: return T_RAS;
    case RD, WR: return T_RCD;
    else return 0;
    end;
  case PRE:
    if later = ACT then
      return T_RP;
    end;
    return 0;
  case RD:
    switch later
    case RD: return T_BURST;
    case WR: return T_RTW;
    case PRE: return T_RTP;
    else return 0;
    end;
  case WR:
    switch later
    case WR: return T_BURST;
    case RD: return T_WTR;
    case PRE: return T_WR;
    else return 0;
    end;
  else
    return 0;
  end;
end;

function timer_of(command: command_t): timer_t;
begin
  switch command
  case ACT: return act_timer;
  case PRE: return pre_timer;
  case RD: return rd_timer;
  case WR: return wr_timer;
  else return 0;
  end;
end;

-- loaded a cycle after the grant, so two counts below the spacing, and the ready
-- flop looks one cycle ahead
function loaded(timer: timer_t; granted: command_t; later: command_t): timer_t;
var
  next: timer_t;
  lower: 2 .. 3;
begin
  lower := 2;
  if VARIANT = TIMER_LOAD_SHORT then
    lower := 3;
  end;
  next := 0;
  if timer > 0 then
    next := timer - 1;
  end;
  if granted != NONE & spacing(granted, later) >= lower & spacing(granted, later) - lower > next then
    next := spacing(granted, later) - lower;
  end;
  return next;
end;

function tracked_value_live(): boolean;
begin
  if latest | dram_data then
    return true;
  end;
  for e: entry_t do
    if entry[e].valid then
      if is_write(e) & entry[e].data then
        return true;
      end;
      if !is_write(e) & entry[e].expect then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_entry_of(write: boolean): boolean;
begin
  return exists e: entry_t do is_write(e) = write & !entry[e].valid end;
end;

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  grant_q := NONE;
  grant_qq := NONE;
  bank_open := false;
  close_pending := false;
  page_close_ready := false;
  act_timer := 0;
  pre_timer := 0;
  rd_timer := 0;
  wr_timer := 0;
  dram_open := false;
  dram_data := false;
  latest := false;
  for c: command_t do
    since[c] := SINCE_MAX;
  end;
end;

ruleset arrival: arrival_t; data: boolean; completes: boolean; keep_open: boolean; prefer_write: boolean do
  rule "mclk cycle"
    (arrival != READ_REQUEST | free_entry_of(false))
    & (arrival != WRITE_REQUEST | free_entry_of(true))
    & (!data | (arrival = WRITE_REQUEST & !tracked_value_live()))
    & (!completes | exists w: entry_t do is_write(w) & entry[w].valid & !entry[w].complete end)
  ==>
  var
    masked: boolean;
    column_found: boolean;
    row_found: boolean;
    column_entry: entry_t;
    row_entry: entry_t;
    column_write: boolean;
    row_write: boolean;
    granted: entry_t;
    grant: command_t;
    freed: boolean;
    others: boolean;
    ready_next: array [entry_t] of boolean;
    command_next: array [entry_t] of command_t;
    page_close_next: boolean;
    target: entry_t;
    found: boolean;
    youngest: 0 .. ENTRIES;
    oldest_incomplete: entry_t;
  begin
    -- pick
    masked := grant_q != NONE;
    if VARIANT != MASK_ONE_CYCLE & grant_qq != NONE then
      masked := true;
    end;
    column_found := false;
    row_found := false;
    if !masked then
      for e: entry_t do
        if entry[e].valid & entry[e].ready then
          if is_column(entry[e].command) then
            if !column_found
               | (is_write(e) = column_write & entry[e].rank < entry[column_entry].rank)
               | (is_write(e) != column_write & is_write(e) = prefer_write) then
              column_found := true;
              column_entry := e;
              column_write := is_write(e);
            end;
          else
            if !row_found
               | (is_write(e) = row_write & entry[e].rank < entry[row_entry].rank)
               | (is_write(e) != row_write & is_write(e) = prefer_write) then
              row_found := true;
              row_entry := e;
              row_write := is_write(e);
            end;
          end;
        end;
      end;
    end;

    grant := NONE;
    freed := false;
    if column_found then
      granted := column_entry;
      grant := entry[granted].command;
      freed := true;
    elsif row_found then
      granted := row_entry;
      grant := entry[granted].command;
    elsif !masked & page_close_ready & forall e: entry_t do !entry[e].valid end then
      grant := PRE;
    end;

    -- observer
    if grant != NONE then
      for c: command_t do
        if c != NONE & since[c] < spacing(c, grant) then
          error "command closer to an earlier command than its timing allows";
        end;
      end;
      switch grant
      case ACT:
        if dram_open then
          error "activate on an open bank";
        end;
        dram_open := true;
      case PRE:
        cover "page close precharge" true;
        dram_open := false;
      case RD, WR:
        if !dram_open then
          error "column command on a closed bank";
        end;
        for o: entry_t do
          if o != granted & entry[o].valid & entry[o].rank < entry[granted].rank then
            error "column command ahead of an older request to its line";
          end;
        end;
        if grant = WR then
          if !entry[granted].complete then
            error "write command before its line is complete";
          end;
          dram_data := entry[granted].data;
        else
          if dram_data != entry[granted].expect then
            error "read returned data other than the last earlier write to its line";
          end;
          if entry[granted].wait = 1 then
            cover "read granted in the second cycle after its queue write" true;
          end;
        end;
      end;
    end;
    for c: command_t do
      if c = NONE then
      elsif c = grant then
        if since[c] = spacing(c, c) then
          cover "command granted at exactly its spacing from the last of its kind" true;
        end;
        since[c] := 1;
      elsif since[c] < SINCE_MAX then
        since[c] := since[c] + 1;
      end;
    end;

    -- ready bits from this cycle's timers, bank view and dependencies
    for e: entry_t do
      ready_next[e] := false;
      undefine command_next[e];
      if entry[e].valid & !(freed & e = granted) then
        if bank_open then
          if is_write(e) then
            command_next[e] := WR;
          else
            command_next[e] := RD;
          end;
        else
          command_next[e] := ACT;
        end;
        ready_next[e] := !entry[e].waits & (!is_write(e) | entry[e].complete)
                         & timer_of(command_next[e]) <= 1;
      end;
    end;
    page_close_next := close_pending & bank_open & pre_timer <= 1;

    -- page policy
    if freed then
      others := exists o: entry_t do o != granted & entry[o].valid end;
      close_pending := !others & !keep_open;
    elsif grant = PRE | grant = ACT then
      close_pending := false;
    end;

    -- bank view and timers from the registered grant
    act_timer := loaded(act_timer, grant_q, ACT);
    pre_timer := loaded(pre_timer, grant_q, PRE);
    rd_timer := loaded(rd_timer, grant_q, RD);
    wr_timer := loaded(wr_timer, grant_q, WR);
    if grant_q = ACT then
      bank_open := true;
    elsif grant_q = PRE then
      bank_open := false;
    end;
    grant_qq := grant_q;
    grant_q := grant;
    page_close_ready := page_close_next;

    -- data arrival, in request order
    if completes then
      found := false;
      for w: entry_t do
        if is_write(w) & entry[w].valid & !entry[w].complete then
          if !found | entry[w].rank < entry[oldest_incomplete].rank then
            found := true;
            oldest_incomplete := w;
          end;
        end;
      end;
      entry[oldest_incomplete].complete := true;
    end;

    -- queue write sees the valid bits and dependencies before this edge
    found := false;
    if arrival != NO_REQUEST then
      for e: entry_t do
        if !found & !entry[e].valid & is_write(e) = (arrival = WRITE_REQUEST) then
          found := true;
          target := e;
        end;
      end;
    end;

    -- grant edge
    for e: entry_t do
      if entry[e].valid & !(freed & e = granted) then
        entry[e].ready := ready_next[e];
        entry[e].command := command_next[e];
        if entry[e].wait < 2 then
          entry[e].wait := entry[e].wait + 1;
        end;
      end;
    end;
    if freed then
      for o: entry_t do
        if o != granted & entry[o].valid then
          if entry[o].waits & entry[o].dependency = granted then
            entry[o].waits := false;
            undefine entry[o].dependency;
          end;
          if entry[o].rank > entry[granted].rank then
            entry[o].rank := entry[o].rank - 1;
          end;
        end;
      end;
    end;

    if found then
      youngest := 0;
      for o: entry_t do
        if entry[o].valid & !(freed & o = granted) then
          youngest := youngest + 1;
        end;
      end;
      entry[target].rank := youngest;
      entry[target].waits := false;
      if VARIANT = WRITE_DEPENDENCY_ONLY then
        for o: entry_t do
          if entry[o].valid then
            entry[o].last := false;
          end;
        end;
        for o: entry_t do
          if is_write(o) & entry[o].valid & !(freed & o = granted) then
            if !entry[target].waits | entry[o].rank > entry[entry[target].dependency].rank then
              entry[target].waits := true;
              entry[target].dependency := o;
            end;
          end;
        end;
      else
        for o: entry_t do
          if entry[o].valid & entry[o].last then
            if !(freed & o = granted) | VARIANT = NO_GRANT_MASK then
              entry[target].waits := true;
              entry[target].dependency := o;
            end;
            entry[o].last := false;
          end;
        end;
      end;
      entry[target].last := true;
      entry[target].ready := false;
      undefine entry[target].command;
      entry[target].wait := 0;
      if arrival = WRITE_REQUEST then
        entry[target].complete := false;
        entry[target].data := data;
        latest := data;
      else
        entry[target].expect := latest;
      end;
    end;

    if freed then
      undefine entry[granted];
      entry[granted].valid := false;
      if found & target = granted then
        error "queue write into an entry freed at the same edge";
      end;
    end;
    if found then
      entry[target].valid := true;
    end;
  end;
end;

liveness "every queued request can issue"
  forall e: entry_t do !entry[e].valid end;
