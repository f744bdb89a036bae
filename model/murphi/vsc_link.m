const
  TAGS: 2;
  ENTRIES: 2;                           -- vault queue entries
  SLOTS: 2;                             -- lines in each buffer
  FIFO_DEPTH: 1;                        -- arbiter completion FIFO
  RESETS: 2;                            -- link resets in one run

type
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..ENTRIES;
  fifo_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  era_t: 0..RESETS;
  op_t: enum { Read, Write, Config };
  link_t: enum { Up, InReset, Waiting };
  entry_state_t: enum { Queued, Fetched, Done };

  -- era and parity are checker fields: the link resets seen before the request
  -- was sent, and a bit that the link partner flips at each use of the tag
  request_r: record
    op: op_t;
    tag: tag_t;
    slot: slot_t;
    epoch: boolean;
    era: era_t;
    parity: boolean;
  end;

  held_r: record
    valid: boolean;
    request: request_r;
  end;

  entry_r: record
    valid: boolean;
    state: entry_state_t;
    request: request_r;
  end;

  partner_r: record
    busy: boolean;
    op: op_t;
    parity: boolean;
  end;

var
  -- LINK PARTNER
  partner: array [tag_t] of partner_r;
  era: era_t;

  -- TOP
  link: link_t;
  epoch: boolean;
  receive: held_r;                      -- link receive register
  config_done: held_r;                  -- router's own completion of a configuration write
  credits: count_t;
  read_free: array [slot_t] of boolean;
  write_free: array [slot_t] of boolean;
  fifo: array [fifo_t] of request_r;
  fifo_count: fifo_count_t;
  flit: held_r;                         -- link response register

  -- TOP TO VAULT
  to_vault: held_r;

  -- VAULT TO TOP
  credit_pulses: count_t;
  write_free_pending: array [slot_t] of boolean;

  -- VAULT
  queue: array [entry_t] of entry_r;

-- HELPERS

procedure Release(var held: held_r);
begin
  held.valid := false;
  undefine held.request;
end;

procedure FreeReadSlot(request: request_r);
begin
  if request.op = Read then
    assert !read_free[request.slot] "read-return line freed twice";
    read_free[request.slot] := true;
  end;
end;

function Outstanding(value: boolean): boolean;
begin
  if to_vault.valid & to_vault.request.epoch = value then return true; end;
  if config_done.valid & config_done.request.epoch = value then return true; end;
  for e: entry_t do
    if queue[e].valid & queue[e].request.epoch = value then return true; end;
  end;
  for f: fifo_t do
    if f < fifo_count & fifo[f].epoch = value then return true; end;
  end;
  return false;
end;

function ReadsHolding(slot: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if to_vault.valid & to_vault.request.op = Read & to_vault.request.slot = slot then count := count + 1; end;
  for e: entry_t do
    if queue[e].valid & queue[e].request.op = Read & queue[e].request.slot = slot then count := count + 1; end;
  end;
  for f: fifo_t do
    if f < fifo_count & fifo[f].op = Read & fifo[f].slot = slot then count := count + 1; end;
  end;
  return count;
end;

function WritesHolding(slot: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if to_vault.valid & to_vault.request.op = Write & to_vault.request.slot = slot then count := count + 1; end;
  for e: entry_t do
    if queue[e].valid & queue[e].state = Queued & queue[e].request.op = Write & queue[e].request.slot = slot then
      count := count + 1;
    end;
  end;
  if write_free_pending[slot] then count := count + 1; end;
  return count;
end;

function Occupied(): count_t;
var count: count_t;
begin
  count := 0;
  for e: entry_t do
    if queue[e].valid then count := count + 1; end;
  end;
  return count;
end;

function Stale(held: held_r): boolean;
begin
  return held.valid & held.request.epoch = epoch & held.request.era != era;
end;

function StaleAlias(): boolean;
begin
  if Stale(to_vault) | Stale(config_done) | Stale(flit) then return true; end;
  for e: entry_t do
    if queue[e].valid & queue[e].request.epoch = epoch & queue[e].request.era != era then return true; end;
  end;
  for f: fifo_t do
    if f < fifo_count & fifo[f].epoch = epoch & fifo[f].era != era then return true; end;
  end;
  return false;
end;

procedure PushCompletion(request: request_r);
begin
  if link = Up & request.epoch = epoch then
    assert fifo_count < FIFO_DEPTH "completion taken without room";
    fifo[fifo_count] := request;
    fifo_count := fifo_count + 1;
  else
    FreeReadSlot(request);
  end;
end;

function CanTake(): boolean;
begin
  return fifo_count < FIFO_DEPTH | link != Up;
end;

-- LINK PARTNER

ruleset t: tag_t; o: op_t do
  rule "partner sends a request"
    link = Up & !receive.valid & !partner[t].busy
  ==>
  begin
    partner[t].busy := true;
    partner[t].op := o;
    partner[t].parity := !partner[t].parity;
    receive.valid := true;
    receive.request.op := o;
    receive.request.tag := t;
    receive.request.epoch := epoch;
    receive.request.era := era;
    receive.request.parity := partner[t].parity;
  end;
end;

rule "partner takes a response"
  link = Up & flit.valid
==>
begin
  alias response: flit.request do
    assert response.era = era "response of a request sent before a link reset";
    assert partner[response.tag].busy "response to a tag with nothing outstanding";
    assert partner[response.tag].parity = response.parity "stale response under a reused tag";
    assert partner[response.tag].op = response.op "response with the wrong opcode";
    partner[response.tag].busy := false;
    undefine partner[response.tag].op;
  end;
  Release(flit);
end;

-- LINK RESET

rule "link reset asserted"
  era < RESETS
==>
begin
  link := InReset;
  Release(receive);
  Release(flit);
  era := era + 1;

  -- the partner counts every outstanding request as dropped and may reuse its tag
  for t: tag_t do
    partner[t].busy := false;
    undefine partner[t].op;
  end;
end;

rule "link reset released"
  link = InReset
==>
begin
  link := Waiting;
end;

rule "link epoch toggles"
  link = Waiting & !Outstanding(!epoch)
==>
begin
  epoch := !epoch;
  link := Up;
end;

-- ROUTER

rule "router admits a configuration write"
  receive.valid & receive.request.op = Config & !config_done.valid
==>
begin
  config_done := receive;
  config_done.request.slot := 0;
  Release(receive);
end;

ruleset s: slot_t do
  rule "router admits a read"
    receive.valid & receive.request.op = Read & credits > 0 & read_free[s] & !to_vault.valid
    & forall lower: slot_t do lower < s -> !read_free[lower] end
  ==>
  begin
    read_free[s] := false;
    credits := credits - 1;
    to_vault := receive;
    to_vault.request.slot := s;
    Release(receive);
  end;

  rule "router admits a write"
    receive.valid & receive.request.op = Write & credits > 0 & write_free[s] & !to_vault.valid
    & forall lower: slot_t do lower < s -> !write_free[lower] end
  ==>
  begin
    write_free[s] := false;
    credits := credits - 1;
    to_vault := receive;
    to_vault.request.slot := s;
    Release(receive);
  end;
end;

rule "credit returns"
  credit_pulses > 0
==>
begin
  assert credits < ENTRIES "credit beyond the queue depth";
  credit_pulses := credit_pulses - 1;
  credits := credits + 1;
end;

ruleset s: slot_t do
  rule "write-buffer line returns"
    write_free_pending[s]
  ==>
  begin
    assert !write_free[s] "write-buffer line freed twice";
    write_free_pending[s] := false;
    write_free[s] := true;
  end;
end;

-- VAULT

rule "vault takes a request"
  to_vault.valid
==>
begin
  if forall e: entry_t do queue[e].valid end then
    error "request without a free queue entry";
  end;
  for e: entry_t do
    if !queue[e].valid & to_vault.valid then
      queue[e].valid := true;
      queue[e].state := Queued;
      queue[e].request := to_vault.request;
      Release(to_vault);
    end;
  end;
end;

ruleset e: entry_t do
  rule "vault serves a read"
    queue[e].valid & queue[e].state = Queued & queue[e].request.op = Read
  ==>
  begin
    queue[e].state := Done;
  end;

  rule "vault fetches a write"
    queue[e].valid & queue[e].state = Queued & queue[e].request.op = Write
    & !write_free_pending[queue[e].request.slot]
  ==>
  begin
    write_free_pending[queue[e].request.slot] := true;
    queue[e].state := Fetched;
  end;

  rule "vault finishes a write"
    queue[e].valid & queue[e].state = Fetched
  ==>
  begin
    queue[e].state := Done;
  end;

  rule "arbiter takes a vault completion"
    queue[e].valid & queue[e].state = Done & CanTake()
  ==>
  begin
    PushCompletion(queue[e].request);
    queue[e].valid := false;
    undefine queue[e].state;
    undefine queue[e].request;
    credit_pulses := credit_pulses + 1;
  end;
end;

-- ARBITER

rule "arbiter takes a configuration completion"
  config_done.valid & CanTake()
==>
begin
  PushCompletion(config_done.request);
  Release(config_done);
end;

procedure PopFifo();
begin
  FreeReadSlot(fifo[0]);
  for f: fifo_t do
    if f + 1 < fifo_count then
      fifo[f] := fifo[f + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

rule "arbiter loads the response flit"
  link = Up & fifo_count > 0 & fifo[0].epoch = epoch & !flit.valid
==>
begin
  flit.valid := true;
  flit.request := fifo[0];
  PopFifo();
end;

-- Completions left in the FIFO by a link reset block the epoch toggle, so they
-- are dropped while the link is down as well as after it.
rule "arbiter drops a completion"
  fifo_count > 0 & (link != Up | fifo[0].epoch != epoch)
==>
begin
  PopFifo();
end;

-- START

startstate
begin
  for t: tag_t do
    partner[t].busy := false;
    undefine partner[t].op;
    partner[t].parity := false;
  end;
  era := 0;

  link := Up;
  epoch := false;
  Release(receive);
  Release(config_done);
  credits := 0;
  for s: slot_t do
    read_free[s] := true;
    write_free[s] := true;
    write_free_pending[s] := false;
  end;
  undefine fifo;
  fifo_count := 0;
  Release(flit);
  Release(to_vault);

  -- after initialisation the vault returns one credit per entry
  credit_pulses := ENTRIES;

  for e: entry_t do
    queue[e].valid := false;
    undefine queue[e].state;
    undefine queue[e].request;
  end;
end;

-- CHECKS

invariant "credits are conserved"
  credits + credit_pulses + (to_vault.valid ? 1 : 0) + Occupied() = ENTRIES;

invariant "read-return lines are held by exactly one read"
  forall s: slot_t do (read_free[s] ? 0 : 1) = ReadsHolding(s) end;

invariant "write-buffer lines are held by exactly one write"
  forall s: slot_t do (write_free[s] ? 0 : 1) = WritesHolding(s) end;

invariant "no request from before a link reset carries the live epoch"
  link = Up -> !StaleAlias();

liveness "every request is answered and the link comes up"
  link = Up & forall t: tag_t do !partner[t].busy end;
