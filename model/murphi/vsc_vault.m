const
  ENTRIES: 2;
  LINES: 2;                             -- line l sits in row l of the bank
  LABELS: 5;                            -- data values per line, enough for every live copy
  SCRUB: true;                          -- scrub timer and array errors
  REFRESH: true;                        -- refresh timer

  -- model timings in cycles, scaled down from the register values
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 2;
  T_WTP: 3;
  T_RFC: 3;
  T_RTW: 3;
  T_WTR: 3;
  WINDOW: 3;                            -- column command to the last beat of the line
  REFRESH_LIMIT: 5;                     -- tight: the REF can take five cycles after urgency
  STALL_LIMIT: 10;                      -- tight: the longest quiet gap is 9 cycles

type
  entry_t: 0..ENTRIES-1;
  rank_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  label_t: 0..LABELS-1;
  window_t: 0..WINDOW;
  op_t: enum { Rd, Wr };
  ecc_t: enum { Clean, Corrected, Uncorrectable, Inverted };
  command_t: enum { Idle, Act, Pre, Column, Ref };
  source_t: enum { FromEntry, FromScrub, FromRefresh, FromNone };
  scrub_state_t: enum { ScrubIdle, ScrubWait, ScrubRead, ScrubHold, ScrubWrite };
  refresh_state_t: enum { RefreshIdle, RefreshDue, RefreshUrgent };

  entry_r: record
    valid: boolean;
    op: op_t;
    line: line_t;
    rank: rank_t;                       -- 0 is the oldest
    dep: entry_t;                       -- youngest older conflicting entry
    dep_wait: boolean;
    issued: boolean;                    -- column command sent
    window: window_t;
    cut: boolean;                       -- window open during a data-path reset
    label: label_t;                     -- data of a write or expected data of a read, until issued
    data_ok: boolean;                   -- a read sampled its expected data
    scrub_older: boolean;               -- checker: write queued before the scrub read
  end;

  memory_r: record
    label: label_t;
    ecc: ecc_t;
  end;

  pick_r: record
    command: command_t;
    source: source_t;
    entry: entry_t;
  end;

  label_map_t: array [label_t] of label_t;

  event_t: enum { NoEvent, ResetOn, ResetOff, ErrorLine0, ErrorLine1,
                  ScrubLine0, ScrubLine1, ScrubLate, RefreshDueEvent, RefreshLate };

var
  -- QUEUE
  queue: array [entry_t] of entry_r;

  -- BANK AND VAULT TIMING
  open: boolean;
  row: line_t;
  act_wait: 0..T_RCD;
  busy: 0..T_RFC;
  pre_wait: 0..T_WTP;
  refreshing: boolean;
  rtw_wait: 0..T_RTW;
  wtr_wait: 0..T_WTR;
  even: boolean;

  -- DATA-PATH RESET
  reset_dat: boolean;

  -- REFRESH
  refresh: refresh_state_t;
  refresh_age: 0..REFRESH_LIMIT;

  -- SCRUBBER
  scrub: scrub_state_t;
  scrub_line: line_t;
  scrub_dep: entry_t;
  scrub_dep_wait: boolean;
  scrub_overdue: boolean;
  scrub_window: window_t;
  scrub_cut: boolean;
  scrub_cancel: boolean;
  scrub_repeat: boolean;
  scrub_label: label_t;                 -- line register
  scrub_ecc: ecc_t;

  -- DRAM AND SEQUENTIAL ORDER
  memory: array [line_t] of memory_r;
  order: array [line_t] of label_t;     -- the line's value after every queued write

  -- ENVIRONMENT
  quiet: boolean;                       -- no more requests, resets, errors or timer events
  stall: 0..STALL_LIMIT;

-- DATA LABELS

function ScrubHolds(line: line_t): boolean;
begin
  return (scrub = ScrubRead | scrub = ScrubHold | scrub = ScrubWrite) & scrub_line = line;
end;

function InUse(line: line_t; label: label_t): boolean;
begin
  if memory[line].label = label | order[line] = label then return true; end;
  for e: entry_t do
    if queue[e].valid & queue[e].line = line & !queue[e].issued then
      if queue[e].label = label then return true; end;
    end;
  end;
  if ScrubHolds(line) then
    if scrub_label = label then return true; end;
  end;
  return false;
end;

function FreshLabel(line: line_t): label_t;
begin
  for l: label_t do
    if !InUse(line, l) then return l; end;
  end;
  error "no free data label";
end;

procedure Rename(var label: label_t; var map: label_map_t; var next: label_t);
begin
  if isundefined(map[label]) then
    map[label] := next;
    if next < LABELS - 1 then next := next + 1; end;
  end;
  label := map[label];
end;

-- Labels are only compared, so each line's labels are renumbered in order of
-- first use to keep equivalent states from being stored twice.
procedure Canonical();
var map: label_map_t;
var next: label_t;
begin
  for l: line_t do
    undefine map;
    next := 0;
    Rename(memory[l].label, map, next);
    Rename(order[l], map, next);
    if ScrubHolds(l) then
      Rename(scrub_label, map, next);
    end;
    for e: entry_t do
      if queue[e].valid & queue[e].line = l & !queue[e].issued then
        Rename(queue[e].label, map, next);
      end;
    end;
  end;
end;

-- BANK STATE

function Conflict(a: op_t; b: op_t): boolean;
begin
  return !(a = Rd & b = Rd);
end;

function CutOpen(): boolean;
begin
  if scrub_cut & scrub_window > 0 then return true; end;
  return exists e: entry_t do queue[e].valid & queue[e].cut & queue[e].window > 0 end;
end;

function ColumnReady(line: line_t; op: op_t): boolean;
begin
  return open & row = line & act_wait = 0 & even & !reset_dat & !CutOpen()
         & (op = Rd ? wtr_wait = 0 : rtw_wait = 0);
end;

function ActReady(): boolean;
begin
  return !open & busy = 0;
end;

function PreReady(): boolean;
begin
  return open & pre_wait = 0;
end;

-- next command toward a line, Idle when it must wait
function Step(line: line_t; op: op_t): command_t;
begin
  if open & row = line then
    return ColumnReady(line, op) ? Column : Idle;
  elsif open then
    return PreReady() ? Pre : Idle;
  else
    return ActReady() ? Act : Idle;
  end;
end;

-- QUEUE STATE

function Waiting(e: entry_t): boolean;
begin
  return queue[e].valid & !queue[e].issued;
end;

function Finished(e: entry_t): boolean;
begin
  return queue[e].valid & queue[e].issued & queue[e].window = 0;
end;

function DemandWaits(): boolean;
begin
  return exists e: entry_t do Waiting(e) end;
end;

-- registered eligibility of a demand entry for its column command
function CanColumn(e: entry_t): boolean;
begin
  if !Waiting(e) | queue[e].dep_wait then return false; end;
  if scrub = ScrubHold & scrub_line = queue[e].line then
    if queue[e].op = Rd | scrub_repeat then return false; end;
  end;

  -- A write inside the rewrite's window could be cut with it, and the repeated
  -- rewrite would then bury it, so the line stays closed until the last beat.
  if scrub = ScrubWrite & scrub_line = queue[e].line then return false; end;
  return true;
end;

-- ACT and PRE go out for the oldest waiting entry only, so that two misses to
-- different rows cannot take the bank from each other forever
function Oldest(): entry_t;
var oldest: entry_t;
begin
  for e: entry_t do
    if Waiting(e) then
      if isundefined(oldest) then
        oldest := e;
      elsif queue[e].rank < queue[oldest].rank then
        oldest := e;
      end;
    end;
  end;
  return oldest;
end;

function ScrubOp(): op_t;
begin
  return scrub = ScrubHold ? Wr : Rd;
end;

function ScrubEligible(): boolean;
begin
  return (scrub = ScrubWait & !scrub_dep_wait) | scrub = ScrubHold;
end;

function Drained(): boolean;
begin
  return !DemandWaits() & scrub = ScrubIdle & refresh = RefreshIdle;
end;

-- PICKER

-- The bank is opened and closed for one owner at a time, the first of: an
-- urgent refresh, an overdue scrub, the oldest waiting entry, a due refresh,
-- the scrub. Others use the open row or wait, so no two of them can take the
-- bank from each other forever.
function Owner(): source_t;
begin
  if refresh = RefreshUrgent then return FromRefresh; end;
  if scrub_overdue & ScrubEligible() then return FromScrub; end;
  if DemandWaits() then return FromEntry; end;
  if refresh = RefreshDue then return FromRefresh; end;
  if ScrubEligible() then return FromScrub; end;
  return FromNone;
end;

function Pick(): pick_r;
var pick: pick_r;
var best: rank_t;
var found: boolean;
var command: command_t;
var oldest: entry_t;
var owner: source_t;
begin
  pick.command := Idle;
  pick.source := FromNone;
  owner := Owner();

  -- urgent refresh takes the bank
  if owner = FromRefresh & refresh = RefreshUrgent then
    if PreReady() then
      pick.command := Pre;
      pick.source := FromRefresh;
    elsif ActReady() then
      pick.command := Ref;
      pick.source := FromRefresh;
    end;
    return pick;
  end;

  -- overdue scrub column first
  if owner = FromScrub & scrub_overdue then
    if Step(scrub_line, ScrubOp()) = Column then
      pick.command := Column;
      pick.source := FromScrub;
      return pick;
    end;
  end;

  -- row hits, oldest first
  found := false;
  for e: entry_t do
    if CanColumn(e) & Step(queue[e].line, queue[e].op) = Column then
      if !found | queue[e].rank < best then
        found := true;
        best := queue[e].rank;
        pick.entry := e;
      end;
    end;
  end;
  if found then
    pick.command := Column;
    pick.source := FromEntry;
    return pick;
  end;

  -- scrub column on an open row
  if ScrubEligible() then
    if Step(scrub_line, ScrubOp()) = Column then
      pick.command := Column;
      pick.source := FromScrub;
      return pick;
    end;
  end;

  -- the owner opens or closes the bank
  switch owner
  case FromEntry:
    oldest := Oldest();
    command := Step(queue[oldest].line, queue[oldest].op);
    if (command = Act | command = Pre) & !queue[oldest].dep_wait then
      pick.command := command;
      pick.source := FromEntry;
      pick.entry := oldest;
    end;
  case FromScrub:
    command := Step(scrub_line, ScrubOp());
    if command = Act | command = Pre then
      pick.command := command;
      pick.source := FromScrub;
    end;
  case FromRefresh:
    if PreReady() then
      pick.command := Pre;
      pick.source := FromRefresh;
    elsif ActReady() then
      pick.command := Ref;
      pick.source := FromRefresh;
    end;
  end;
  return pick;
end;

-- CHECKS AT ISSUE

procedure CheckDemandColumn(e: entry_t);
begin
  alias entry: queue[e] do
    assert open & row = entry.line "column command to a closed row";
    assert forall f: entry_t do
        queue[f].valid & queue[f].line = entry.line & queue[f].rank < entry.rank
        & Conflict(queue[f].op, entry.op) -> queue[f].issued
      end
      "request passed an older request to its line";
    assert memory[entry.line].ecc != Inverted "demand access before a cut rewrite was repeated";
  end;
end;

procedure CheckScrubColumn();
begin
  assert open & row = scrub_line "column command to a closed row";
  if scrub = ScrubWait then
    assert forall f: entry_t do queue[f].valid & queue[f].scrub_older -> queue[f].issued end
      "scrub read passed an older write to its line";
  else
    assert memory[scrub_line].label = scrub_label "scrub rewrite over newer data";
    assert memory[scrub_line].ecc != Uncorrectable "rewrite of an uncorrectable line";
  end;
end;

-- ONE CYCLE

function Possible(event: event_t): boolean;
begin
  switch event
  case ResetOn: return !reset_dat;
  case ResetOff: return reset_dat;
  case ErrorLine0: return SCRUB & memory[0].ecc = Clean;
  case ErrorLine1: return SCRUB & LINES > 1 & memory[LINES - 1].ecc = Clean;
  case ScrubLine0: return SCRUB & scrub = ScrubIdle;
  case ScrubLine1: return SCRUB & LINES > 1 & scrub = ScrubIdle;
  case ScrubLate: return SCRUB & scrub != ScrubIdle & !scrub_overdue;
  case RefreshDueEvent: return REFRESH & refresh = RefreshIdle;
  case RefreshLate: return REFRESH & refresh = RefreshDue;
  else return true;
  end;
end;

procedure Cycle(insert: 0..2*LINES; complete: boolean; event: event_t);
var pick: pick_r;
var line: line_t;
var op: op_t;
var issued_entry: boolean;
var scrub_issued: boolean;
var new_entry: entry_t;
var new_found: boolean;
var oldest_done: entry_t;
var done_found: boolean;
var freed_rank: rank_t;
var youngest: rank_t;
var dep_found: boolean;
var count: 0..ENTRIES;
var before: array [entry_t] of entry_r;
var fresh: label_t;
begin
  before := queue;
  pick := Pick();
  issued_entry := pick.source = FromEntry & pick.command = Column;
  scrub_issued := pick.source = FromScrub & pick.command = Column;

  -- free entry and completion, from the registered state
  new_found := false;
  for e: entry_t do
    if !queue[e].valid & !new_found then
      new_found := true;
      new_entry := e;
    end;
  end;
  done_found := false;
  for e: entry_t do
    if Finished(e) then
      if !done_found | queue[e].rank < queue[oldest_done].rank then
        done_found := true;
        oldest_done := e;
      end;
    end;
  end;

  -- DATA-PATH RESET CUTS OPEN WINDOWS
  if reset_dat then
    for e: entry_t do
      if queue[e].valid & queue[e].window > 0 & !queue[e].cut then
        queue[e].cut := true;
        if queue[e].op = Wr then
          memory[queue[e].line].ecc := Uncorrectable;
        end;
      end;
    end;
    if scrub_window > 0 & !scrub_cut then
      scrub_cut := true;
      if scrub = ScrubWrite then
        memory[scrub_line].ecc := Inverted;
      end;
    end;
  end;

  -- COMMAND
  if pick.source = FromEntry then
    line := queue[pick.entry].line;
    op := queue[pick.entry].op;
  elsif pick.source = FromScrub then
    line := scrub_line;
    op := ScrubOp();
  end;

  -- counters move on before the command loads them
  assert !(refreshing & busy > 0 & pick.command != Idle) "command during refresh";
  if act_wait > 0 then act_wait := act_wait - 1; end;
  if busy > 0 then busy := busy - 1; end;
  if busy = 0 then refreshing := false; end;
  if pre_wait > 0 then pre_wait := pre_wait - 1; end;
  if rtw_wait > 0 then rtw_wait := rtw_wait - 1; end;
  if wtr_wait > 0 then wtr_wait := wtr_wait - 1; end;

  switch pick.command
  case Act:
    assert !open "ACT to an open bank";
    open := true;
    row := line;
    act_wait := T_RCD - 1;
    pre_wait := T_RAS - 1;
  case Pre:
    assert open "PRE to a closed bank";
    open := false;
    undefine row;
    busy := T_RP - 1;
  case Ref:
    assert !open "REF to an open bank";
    busy := T_RFC - 1;
    refreshing := true;
    refresh := RefreshIdle;
    undefine refresh_age;
  case Column:
    if op = Rd then
      rtw_wait := T_RTW - 1;
    else
      wtr_wait := T_WTR - 1;
      if pre_wait < T_WTP - 1 then pre_wait := T_WTP - 1; end;
    end;
  end;

  -- COLUMN COMMAND EFFECTS
  if issued_entry then
    CheckDemandColumn(pick.entry);
    alias entry: queue[pick.entry] do
      entry.issued := true;
      entry.window := WINDOW;
      if entry.op = Rd then
        entry.data_ok := memory[line].label = entry.label;
      else
        memory[line].label := entry.label;
        memory[line].ecc := Clean;

        -- a demand write between the scrub read and its rewrite
        if (scrub = ScrubRead | scrub = ScrubHold) & scrub_line = line then
          scrub_cancel := true;
        end;
      end;
      undefine entry.label;
    end;
  end;
  if scrub_issued then
    CheckScrubColumn();
    scrub_window := WINDOW;
    scrub_overdue := false;
    if scrub = ScrubWait then
      scrub := ScrubRead;
      scrub_label := memory[line].label;
      scrub_ecc := memory[line].ecc;
      scrub_cancel := false;
    else
      scrub := ScrubWrite;
      memory[line].label := scrub_label;
      memory[line].ecc := Clean;
    end;
  end;

  -- dependencies clear one cycle after the column command
  if issued_entry then
    for e: entry_t do
      if queue[e].valid & queue[e].dep_wait then
        if queue[e].dep = pick.entry then
          queue[e].dep_wait := false;
          undefine queue[e].dep;
        end;
      end;
    end;
    if scrub = ScrubWait & scrub_dep_wait then
      if scrub_dep = pick.entry then
        scrub_dep_wait := false;
        undefine scrub_dep;
      end;
    end;
  end;

  -- WINDOWS
  for e: entry_t do
    if queue[e].valid & queue[e].window > 0 & !(issued_entry & pick.entry = e) then
      queue[e].window := queue[e].window - 1;
    end;
  end;
  if scrub_window > 0 & !scrub_issued then
    scrub_window := scrub_window - 1;
    if scrub_window = 0 then
      if scrub = ScrubRead then
        if scrub_cut | scrub_cancel | scrub_ecc != Corrected then
          scrub := ScrubIdle;
        else
          scrub := ScrubHold;
          scrub_repeat := false;
        end;
        undefine scrub_ecc;
      elsif scrub_cut then
        scrub := ScrubHold;
        scrub_repeat := true;
      else
        scrub := ScrubIdle;
      end;
      scrub_cut := false;
      scrub_cancel := false;
    end;
  end;
  if scrub = ScrubHold & scrub_cancel then
    scrub := ScrubIdle;
    scrub_cancel := false;
  end;
  if scrub = ScrubIdle then
    undefine scrub_line;
    undefine scrub_label;
    scrub_overdue := false;
    scrub_repeat := false;
  end;

  -- COMPLETION
  if complete & done_found then
    alias entry: queue[oldest_done] do
      if entry.op = Rd & !entry.cut then
        assert entry.data_ok "read returned data out of order";
      end;
      freed_rank := entry.rank;
      undefine entry;
      entry.valid := false;
    end;
    for e: entry_t do
      if queue[e].valid & queue[e].rank > freed_rank then
        queue[e].rank := queue[e].rank - 1;
      end;
    end;
  end;

  -- INSERTION, compared against the entries valid at the start of the cycle
  if insert > 0 then
    assert new_found "request without a free entry";
    line := (insert - 1) % LINES;
    op := insert <= LINES ? Rd : Wr;
    count := 0;
    for e: entry_t do
      if queue[e].valid then count := count + 1; end;
    end;
    if op = Wr then
      fresh := FreshLabel(line);
    end;
    alias entry: queue[new_entry] do
      entry.valid := true;
      entry.op := op;
      entry.line := line;
      entry.rank := count;
      entry.issued := false;
      entry.window := 0;
      entry.cut := false;
      entry.scrub_older := false;
      dep_found := false;
      for e: entry_t do
        if before[e].valid & before[e].line = line & Conflict(before[e].op, op) then
          if !dep_found | before[e].rank > youngest then
            dep_found := true;
            youngest := before[e].rank;
            entry.dep := e;
          end;
        end;
      end;

      -- the column command of this same cycle counts as seen
      entry.dep_wait := dep_found;
      if dep_found then
        if before[entry.dep].issued | issued_entry & pick.entry = entry.dep then
          entry.dep_wait := false;
        end;
      end;
      if !entry.dep_wait then undefine entry.dep; end;
      if op = Wr then
        entry.label := fresh;
        order[line] := fresh;
      else
        entry.label := order[line];
      end;
    end;
  end;

  -- SCRUB TIMER
  if event = ScrubLine0 | event = ScrubLine1 | event = ScrubLate then
    if scrub = ScrubIdle then
      scrub := ScrubWait;
      scrub_line := event = ScrubLine0 ? 0 : LINES - 1;
      dep_found := false;
      for e: entry_t do
        if before[e].valid & before[e].line = scrub_line & before[e].op = Wr then
          if queue[e].valid then queue[e].scrub_older := !queue[e].issued; end;
          if !dep_found | before[e].rank > youngest then
            dep_found := true;
            youngest := before[e].rank;
            scrub_dep := e;
          end;
        end;
      end;
      scrub_dep_wait := dep_found;
      if dep_found then
        if before[scrub_dep].issued | issued_entry & pick.entry = scrub_dep then
          scrub_dep_wait := false;
        end;
      end;
      if !scrub_dep_wait then undefine scrub_dep; end;
    else
      scrub_overdue := true;
    end;
  end;
  if scrub = ScrubIdle | scrub_issued then
    for e: entry_t do
      if queue[e].valid then queue[e].scrub_older := false; end;
    end;
  end;

  -- REFRESH TIMER
  if refresh = RefreshUrgent then
    assert refresh_age + 1 < REFRESH_LIMIT "refresh past its deadline";
    refresh_age := refresh_age + 1;
  end;
  if event = RefreshDueEvent & refresh = RefreshIdle then
    refresh := RefreshDue;
  elsif event = RefreshLate & refresh = RefreshDue then
    refresh := RefreshUrgent;
    refresh_age := 0;
  end;

  -- SINGLE-BIT ERROR IN THE ARRAY
  if event = ErrorLine0 | event = ErrorLine1 then
    line := event = ErrorLine0 ? 0 : LINES - 1;
    if memory[line].ecc = Clean then
      memory[line].ecc := Corrected;
    end;
  end;

  if event = ResetOn then reset_dat := true; end;
  if event = ResetOff then reset_dat := false; end;

  -- DRAIN CHECK
  if quiet then
    if pick.command = Column | pick.command = Ref | complete & done_found | Drained() then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "vault does not drain";
      stall := stall + 1;
    end;
  end;
  even := !even;
  Canonical();
end;

-- ENVIRONMENT

-- At most one rare event in a cycle: a reset edge, an array error, a scrub
-- timer tick (with the line it starts on) or a refresh timer step.
ruleset insert: 0..2*LINES; complete: boolean; event: event_t do
  rule "cycle"
    (insert = 0 | !quiet & exists e: entry_t do !queue[e].valid end)
    & (complete = exists e: entry_t do Finished(e) end | !quiet & !complete)
    & (event = NoEvent | !quiet & Possible(event))
  ==>
  begin
    Cycle(insert, complete, event);
  end;
end;

-- Once quiet, the top takes every completion and nothing else arrives, so the
-- vault must drain by itself. A timer event could otherwise break a livelock
-- that the scheduler would keep up on its own.
rule "environment goes quiet"
  !quiet & !reset_dat
==>
begin
  quiet := true;
end;

startstate
begin
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
  end;
  open := false;
  undefine row;
  act_wait := 0;
  busy := 0;
  pre_wait := 0;
  refreshing := false;
  rtw_wait := 0;
  wtr_wait := 0;
  even := true;
  reset_dat := false;
  refresh := RefreshIdle;
  undefine refresh_age;
  scrub := ScrubIdle;
  undefine scrub_line;
  undefine scrub_dep;
  scrub_dep_wait := false;
  scrub_overdue := false;
  scrub_window := 0;
  scrub_cut := false;
  scrub_cancel := false;
  scrub_repeat := false;
  undefine scrub_label;
  undefine scrub_ecc;
  for l: line_t do
    memory[l].label := 0;
    memory[l].ecc := Clean;
    order[l] := 0;
  end;
  quiet := false;
  stall := 0;
end;
