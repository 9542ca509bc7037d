-- variant switches
const
  ACK_HOLDS_WAY: true;
  CHECK_ORDER: true;
  CHECK_PRESENCE: true;

type
  Agent: scalarset(2);
  Line: scalarset(2);
  Entry: scalarset(3);

  CacheState: enum { CACHE_I, CACHE_S, CACHE_UC, CACHE_UD };
  Opcode: enum { READ_SHARED, READ_UNIQUE, READ_ONCE, EVICT };
  Grant: enum { GRANT_NONE, GRANT_SHARED, GRANT_UNIQUE };
  SnoopKind: enum { SNP_INVALIDATE, SNP_TO_SHARED, SNP_ONCE };
  DirState: enum { DIR_SHARED, DIR_UNIQUE };
  EntryState: enum { ENTRY_FREE, ENTRY_REPLAY_WAIT, ENTRY_REPLAY_READY,
                     ENTRY_SNOOPING, ENTRY_COMPLETING, ENTRY_ACK_WAIT,
                     ENTRY_VICTIM };

  AgentLine: record
    state: CacheState;
    stale: boolean;
    outstanding: boolean;
  end;

  Request: record
    valid: boolean;
    agent: Agent;
    line: Line;
    opcode: Opcode;
  end;

  TrackerEntry: record
    state: EntryState;
    agent: Agent;
    line: Line;
    opcode: Opcode;
    holds_way: boolean;
    grant: Grant;
    pending: array [Agent] of boolean;
  end;

  Directory: record
    valid: boolean;
    line: Line;
    state: DirState;
    presence: array [Agent] of boolean;
  end;

  Snoop: record
    valid: boolean;
    kind: SnoopKind;
    back_invalidation: boolean;
    entry: Entry;
  end;

  Response: record
    valid: boolean;
    data: boolean;
  end;

  GrantMessage: record
    valid: boolean;
    grant: Grant;
    stale: boolean;
    entry: Entry;
  end;

  AgentAck: record
    valid: boolean;
    entry: Entry;
  end;

var
  cache: array [Agent] of array [Line] of AgentLine;
  request: array [Agent] of array [Line] of Request;
  home_busy: array [Line] of boolean;
  memory_stale: array [Line] of boolean;
  intake: Request;
  tracker: array [Entry] of TrackerEntry;
  directory: Directory;
  snoop: array [Agent] of array [Line] of Snoop;
  response: array [Agent] of array [Entry] of Response;
  grant: array [Agent] of array [Line] of GrantMessage;
  agent_ack: array [Agent] of array [Line] of AgentAck;
  slice_ack: array [Entry] of boolean;
  draining: boolean;

-- queries and updates

function free_entries(): 0..3;
var count: 0..3;
begin
  count := 0;
  for e: Entry do
    if tracker[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function replay_ready(): boolean;
begin
  return exists e: Entry do tracker[e].state = ENTRY_REPLAY_READY endexists;
end;

function line_live(x: Line): boolean;
begin
  return exists e: Entry do
    tracker[e].state != ENTRY_FREE & tracker[e].line = x
  endexists;
end;

function way_held(): boolean;
begin
  return exists e: Entry do
    tracker[e].state != ENTRY_FREE & tracker[e].state != ENTRY_VICTIM &
    !isundefined(tracker[e].holds_way) & tracker[e].holds_way
  endexists;
end;

procedure clear_entry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].state := ENTRY_FREE;
end;

procedure retire(e: Entry);
begin
  clear_entry(e);
  for r: Entry do
    if tracker[r].state = ENTRY_REPLAY_WAIT then
      tracker[r].state := ENTRY_REPLAY_READY;
    end;
  end;
end;

procedure send_snoop(a: Agent; x: Line; kind: SnoopKind; back: boolean; e: Entry);
begin
  assert !snoop[a][x].valid "second snoop to one agent for one line";
  snoop[a][x].valid := true;
  snoop[a][x].kind := kind;
  snoop[a][x].back_invalidation := back;
  snoop[a][x].entry := e;
end;

procedure finish_snoops(e: Entry);
begin
  if forall a: Agent do !tracker[e].pending[a] endforall then
    tracker[e].state := ENTRY_COMPLETING;
  else
    tracker[e].state := ENTRY_SNOOPING;
  end;
end;

-- directory lookup of one set with one way
procedure lookup(e: Entry);
var r: Agent;
var x: Line;
var hit: boolean;
var victim: Entry;
var found: boolean;
begin
  r := tracker[e].agent;
  x := tracker[e].line;
  hit := directory.valid & directory.line = x;
  for a: Agent do
    tracker[e].pending[a] := false;
  end;
  tracker[e].holds_way := hit;
  tracker[e].grant := GRANT_NONE;

  if hit then
    switch tracker[e].opcode
    case READ_SHARED:
      if directory.state = DIR_UNIQUE & !directory.presence[r] then
        for a: Agent do
          if directory.presence[a] then
            tracker[e].pending[a] := true;
            send_snoop(a, x, SNP_TO_SHARED, false, e);
          end;
        end;
        directory.state := DIR_SHARED;
        directory.presence[r] := true;
        tracker[e].grant := GRANT_SHARED;
      elsif directory.state = DIR_UNIQUE then
        tracker[e].grant := GRANT_UNIQUE;
      else
        directory.presence[r] := true;
        tracker[e].grant := GRANT_SHARED;
      end;
    case READ_UNIQUE:
      for a: Agent do
        if directory.presence[a] & a != r then
          tracker[e].pending[a] := true;
          send_snoop(a, x, SNP_INVALIDATE, false, e);
        end;
        directory.presence[a] := (a = r);
      end;
      directory.state := DIR_UNIQUE;
      tracker[e].grant := GRANT_UNIQUE;
    case READ_ONCE:
      if directory.state = DIR_UNIQUE & !directory.presence[r] then
        for a: Agent do
          if directory.presence[a] then
            tracker[e].pending[a] := true;
            send_snoop(a, x, SNP_ONCE, false, e);
          end;
        end;
      end;
    case EVICT:
      directory.presence[r] := false;
      if forall a: Agent do !directory.presence[a] endforall then
        undefine directory;
        directory.valid := false;
      end;
    endswitch;
    finish_snoops(e);

  elsif tracker[e].opcode = READ_SHARED | tracker[e].opcode = READ_UNIQUE then
    if way_held() then
      tracker[e].state := ENTRY_REPLAY_WAIT;
      undefine tracker[e].holds_way;
      undefine tracker[e].grant;
      undefine tracker[e].pending;
    else
      -- eviction of the resident line
      if directory.valid then
        found := false;
        for v: Entry do
          if !found & tracker[v].state = ENTRY_FREE then
            victim := v;
            found := true;
          end;
        end;
        assert found "eviction found no free tracker entry";
        tracker[victim].state := ENTRY_VICTIM;
        tracker[victim].line := directory.line;
        for a: Agent do
          tracker[victim].pending[a] := directory.presence[a];
          if directory.presence[a] then
            send_snoop(a, directory.line, SNP_INVALIDATE, true, victim);
          end;
        end;
      end;
      undefine directory;
      directory.valid := true;
      directory.line := x;
      for a: Agent do
        directory.presence[a] := (a = r);
      end;
      if tracker[e].opcode = READ_SHARED then
        directory.state := DIR_SHARED;
        tracker[e].grant := GRANT_SHARED;
      else
        directory.state := DIR_UNIQUE;
        tracker[e].grant := GRANT_UNIQUE;
      end;
      tracker[e].holds_way := true;
      tracker[e].state := ENTRY_COMPLETING;
    end;

  else
    tracker[e].state := ENTRY_COMPLETING;
  end;
end;

startstate
begin
  for a: Agent do
    for x: Line do
      cache[a][x].state := CACHE_I;
      cache[a][x].outstanding := false;
      undefine cache[a][x].stale;
      undefine request[a][x];
      request[a][x].valid := false;
      undefine snoop[a][x];
      snoop[a][x].valid := false;
      undefine grant[a][x];
      grant[a][x].valid := false;
      undefine agent_ack[a][x];
      agent_ack[a][x].valid := false;
    end;
    for e: Entry do
      undefine response[a][e];
      response[a][e].valid := false;
    end;
  end;
  for x: Line do
    home_busy[x] := false;
    memory_stale[x] := false;
  end;
  undefine intake;
  intake.valid := false;
  for e: Entry do
    clear_entry(e);
    slice_ack[e] := false;
  end;
  undefine directory;
  directory.valid := false;
  draining := false;
end;

-- remote agents

ruleset a: Agent; x: Line do

  ruleset op: Opcode do
    rule "agent sends request"
      !draining & !cache[a][x].outstanding &
      ((cache[a][x].state = CACHE_I & op != EVICT) |
       (cache[a][x].state = CACHE_S & (op = READ_UNIQUE | op = EVICT)) |
       ((cache[a][x].state = CACHE_UC | cache[a][x].state = CACHE_UD) & op = EVICT))
    ==>
    begin
      if op = EVICT then
        -- the write-back travels with the request and lands at the home agent first
        if cache[a][x].state = CACHE_UD then
          memory_stale[x] := false;
        end;
        cache[a][x].state := CACHE_I;
        undefine cache[a][x].stale;
      end;
      cache[a][x].outstanding := true;
      request[a][x].valid := true;
      request[a][x].agent := a;
      request[a][x].line := x;
      request[a][x].opcode := op;
    end;
  end;

  rule "agent drops shared copy"
    !draining & !cache[a][x].outstanding & cache[a][x].state = CACHE_S
  ==>
  begin
    cache[a][x].state := CACHE_I;
    undefine cache[a][x].stale;
  end;

  rule "agent writes owned copy"
    !draining & cache[a][x].state = CACHE_UC
  ==>
  begin
    cache[a][x].state := CACHE_UD;
    memory_stale[x] := true;
    for b: Agent do
      if b != a & cache[b][x].state != CACHE_I then
        cache[b][x].stale := true;
      end;
    end;
  end;

  rule "agent receives snoop"
    snoop[a][x].valid
  ==>
  var e: Entry;
  var data: boolean;
  begin
    e := snoop[a][x].entry;
    data := cache[a][x].state = CACHE_UD;
    switch snoop[a][x].kind
    case SNP_INVALIDATE:
      cache[a][x].state := CACHE_I;
      undefine cache[a][x].stale;
    case SNP_TO_SHARED:
      if cache[a][x].state = CACHE_UC | cache[a][x].state = CACHE_UD then
        cache[a][x].state := CACHE_S;
      end;
    case SNP_ONCE:
      if cache[a][x].state = CACHE_UD then
        cache[a][x].state := CACHE_UC;
      end;
    endswitch;
    assert !response[a][e].valid "second response from one agent to one entry";
    response[a][e].valid := true;
    response[a][e].data := data;
    undefine snoop[a][x];
    snoop[a][x].valid := false;
  end;

  rule "agent receives grant"
    grant[a][x].valid
  ==>
  begin
    assert cache[a][x].outstanding "grant without a request";
    cache[a][x].outstanding := false;
    if grant[a][x].grant != GRANT_NONE then
      if grant[a][x].grant = GRANT_SHARED then
        cache[a][x].state := CACHE_S;
      else
        cache[a][x].state := CACHE_UC;
      end;
      cache[a][x].stale := grant[a][x].stale;
      assert !agent_ack[a][x].valid "second acknowledgement in flight";
      agent_ack[a][x].valid := true;
      agent_ack[a][x].entry := grant[a][x].entry;
    end;
    undefine grant[a][x];
    grant[a][x].valid := false;
  end;

end;

-- home agent

ruleset a: Agent; x: Line do

  rule "home agent forwards request"
    request[a][x].valid & !home_busy[x] & !intake.valid
  ==>
  begin
    home_busy[x] := true;
    intake := request[a][x];
    undefine request[a][x];
    request[a][x].valid := false;
  end;

  rule "home agent receives acknowledgement"
    agent_ack[a][x].valid
  ==>
  var e: Entry;
  begin
    e := agent_ack[a][x].entry;
    assert home_busy[x] "acknowledgement for an idle line";
    home_busy[x] := false;
    if ACK_HOLDS_WAY then
      assert !slice_ack[e] "second acknowledgement to one entry";
      slice_ack[e] := true;
    end;
    undefine agent_ack[a][x];
    agent_ack[a][x].valid := false;
  end;

end;

ruleset e: Entry do

  rule "home agent takes completion"
    tracker[e].state = ENTRY_COMPLETING
  ==>
  var a: Agent;
  var x: Line;
  begin
    a := tracker[e].agent;
    x := tracker[e].line;
    assert !grant[a][x].valid "second grant in flight";
    grant[a][x].valid := true;
    grant[a][x].grant := tracker[e].grant;
    grant[a][x].entry := e;
    if tracker[e].grant = GRANT_NONE then
      undefine grant[a][x].stale;
    else
      grant[a][x].stale := memory_stale[x];
    end;

    -- a grant of none needs no acknowledgement from the requester
    if tracker[e].grant = GRANT_NONE then
      home_busy[x] := false;
      if ACK_HOLDS_WAY then
        slice_ack[e] := true;
      end;
    end;

    if ACK_HOLDS_WAY then
      tracker[e].state := ENTRY_ACK_WAIT;
    else
      retire(e);
    end;
  end;

end;

-- slice

ruleset e: Entry do

  rule "slice accepts request"
    intake.valid & tracker[e].state = ENTRY_FREE & !replay_ready() &
    !line_live(intake.line) & free_entries() >= 2
  ==>
  begin
    tracker[e].state := ENTRY_SNOOPING;
    tracker[e].agent := intake.agent;
    tracker[e].line := intake.line;
    tracker[e].opcode := intake.opcode;
    undefine intake;
    intake.valid := false;
    lookup(e);
  end;

  rule "slice replays request"
    tracker[e].state = ENTRY_REPLAY_READY & free_entries() >= 1
  ==>
  begin
    lookup(e);
  end;

  rule "slice receives acknowledgement"
    slice_ack[e]
  ==>
  begin
    assert tracker[e].state = ENTRY_ACK_WAIT "acknowledgement to an entry that waits for none";
    slice_ack[e] := false;
    retire(e);
  end;

  ruleset a: Agent do
    rule "slice receives response"
      response[a][e].valid
    ==>
    begin
      assert (tracker[e].state = ENTRY_SNOOPING | tracker[e].state = ENTRY_VICTIM) &
             tracker[e].pending[a] "response that no entry waits for";
      -- the owner may have written again since it answered
      if response[a][e].data then
        memory_stale[tracker[e].line] :=
          exists b: Agent do cache[b][tracker[e].line].state = CACHE_UD endexists;
      end;
      tracker[e].pending[a] := false;
      undefine response[a][e];
      response[a][e].valid := false;
      if forall b: Agent do !tracker[e].pending[b] endforall then
        if tracker[e].state = ENTRY_VICTIM then
          retire(e);
        else
          tracker[e].state := ENTRY_COMPLETING;
        end;
      end;
    end;
  end;

end;

rule "stop new requests"
  !draining
==>
begin
  draining := true;
end;

-- properties

invariant "single owner"
  forall x: Line do
    forall a: Agent do
      (cache[a][x].state = CACHE_UC | cache[a][x].state = CACHE_UD) ->
      forall b: Agent do b = a | cache[b][x].state = CACHE_I endforall
    endforall
  endforall;

invariant "every copy holds the last written data"
  forall a: Agent do
    forall x: Line do
      cache[a][x].state != CACHE_I -> !cache[a][x].stale
    endforall
  endforall;

invariant "every copy is in the presence vector or being invalidated"
  CHECK_PRESENCE ->
  forall a: Agent do
    forall x: Line do
      cache[a][x].state != CACHE_I ->
      ((directory.valid & directory.line = x & directory.presence[a]) |
       (snoop[a][x].valid & snoop[a][x].kind = SNP_INVALIDATE))
    endforall
  endforall;

invariant "a back-invalidation never meets a grant or entry of its line"
  CHECK_ORDER ->
  forall v: Entry do
    tracker[v].state = ENTRY_VICTIM ->
    (forall a: Agent do
       !(grant[a][tracker[v].line].valid & grant[a][tracker[v].line].grant != GRANT_NONE)
     endforall &
     forall e: Entry do
       e = v | tracker[e].state = ENTRY_FREE | tracker[e].line != tracker[v].line
     endforall)
  endforall;

invariant "a unique entry has exactly one sharer"
  (directory.valid & directory.state = DIR_UNIQUE) ->
  forall a: Agent do
    forall b: Agent do
      (directory.presence[a] & directory.presence[b]) -> a = b
    endforall
  endforall;

invariant "a valid entry has a sharer"
  directory.valid -> exists a: Agent do directory.presence[a] endexists;

-- a drained slice with nothing in flight is the only state allowed to stop
function drained(): boolean;
begin
  return
    draining &
    !intake.valid &
    forall e: Entry do tracker[e].state = ENTRY_FREE & !slice_ack[e] endforall &
    forall a: Agent do
      forall x: Line do
        !cache[a][x].outstanding & !snoop[a][x].valid & !grant[a][x].valid &
        !agent_ack[a][x].valid & !request[a][x].valid
      endforall
    endforall;
end;

rule "drained"
  drained()
==>
begin
end;
