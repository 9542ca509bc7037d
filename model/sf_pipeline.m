-- sizes and variant switches
const
  WAYS: 2;
  LEVELS: 1;
  ENTRIES: 4;
  BYPASS_DEPTH: 3;
  PLRU_BYPASS_ALWAYS: true;
  VICTIM_REPLAY: true;
  REPLAY_RESERVE: true;
  REPLAY_SEES_RETIRE: true;
  REPLAY_CONFLICT_CHECK: true;
  OTHER_SETS: true;
  CHECK_PROGRESS: true;

type
  Way: 0..WAYS-1;
  Node: 1..WAYS-1;
  Line: scalarset(5);
  Entry: scalarset(ENTRIES);
  Count: 0..ENTRIES;
  Choice: 0..2;

  WayData: record
    valid: boolean;
    line: Line;
  end;

  SetData: array [Way] of WayData;
  WayMask: array [Way] of boolean;
  Plru: array [Node] of boolean;

  EntryState: enum { ENTRY_FREE, ENTRY_PIPE, ENTRY_HOLD, ENTRY_DONE,
                     ENTRY_WAIT, ENTRY_READY, ENTRY_VICTIM, ENTRY_OTHER };

  TrackerEntry: record
    state: EntryState;
    other: boolean;
    line: Line;
    way: Way;
  end;

  Lookup: record
    valid: boolean;
    entry: Entry;
    other: boolean;
    victim_replay: boolean;
    retire_seen: boolean;
    snapshot: SetData;
    held: WayMask;
    plru: Plru;
  end;

  Result: record
    valid: boolean;
    entry: Entry;
    other: boolean;
    replay: boolean;
    retire_seen: boolean;
    holds_way: boolean;
    write: boolean;
    touch: boolean;
    way: Way;
    data: WayData;
    victim: boolean;
    victim_line: Line;
  end;

  Head: record
    valid: boolean;
    other: boolean;
    line: Line;
  end;

var
  sram: SetData;
  plru: Plru;
  head: Head;
  tracker: array [Entry] of TrackerEntry;
  d1: Lookup;
  d2: Lookup;
  d3: Lookup;
  s1: Result;
  s2: Result;
  s3: Result;
  draining: boolean;

-- tree pseudo-LRU

function plru_touch(p: Plru; w: Way): Plru;
var next: Plru;
var node: Node;
var low: 0..WAYS;
var size: 0..WAYS;
begin
  next := p;
  node := 1;
  low := 0;
  size := WAYS;
  for level: 1..LEVELS do
    size := size / 2;
    -- point the node away from the way just used
    if w < low + size then
      next[node] := true;
      if level < LEVELS then node := node * 2; end;
    else
      next[node] := false;
      low := low + size;
      if level < LEVELS then node := node * 2 + 1; end;
    end;
  end;
  return next;
end;

function range_free(excluded: WayMask; low: Way; size: 1..WAYS): boolean;
begin
  return exists w: Way do w >= low & w < low + size & !excluded[w] endexists;
end;

-- pick the pseudo-LRU way among the ways not excluded, as the directory must
function plru_victim(p: Plru; excluded: WayMask): Way;
var node: Node;
var low: 0..WAYS;
var size: 0..WAYS;
var right: boolean;
begin
  node := 1;
  low := 0;
  size := WAYS;
  for level: 1..LEVELS do
    size := size / 2;
    right := p[node];
    if right & !range_free(excluded, low + size, size) then
      right := false;
    elsif !right & !range_free(excluded, low, size) then
      right := true;
    end;
    if right then
      low := low + size;
      if level < LEVELS then node := node * 2 + 1; end;
    else
      if level < LEVELS then node := node * 2; end;
    end;
  end;
  return low;
end;

-- queries and updates

function free_entries(): Count;
var count: Count;
begin
  count := 0;
  for e: Entry do
    if tracker[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function lookups_without_victim_entry(): Count;
var count: Count;
begin
  count := 0;
  if d1.valid then count := count + 1; end;
  if d2.valid then count := count + 1; end;
  if d3.valid then count := count + 1; end;
  if s1.valid & s1.victim then count := count + 1; end;
  return count;
end;

-- conflict check of i1 against every live entry but the lookup's own
function line_conflict(x: Line; replay: boolean; own: Entry): boolean;
begin
  return exists e: Entry do
    !(replay & e = own) & tracker[e].state != ENTRY_FREE & !tracker[e].other &
    tracker[e].line = x
  endexists;
end;

function replay_ready(): boolean;
begin
  return exists e: Entry do tracker[e].state = ENTRY_READY endexists;
end;

procedure apply_result(var view: SetData; r: Result);
begin
  if r.valid & !r.other & r.write then
    view[r.way] := r.data;
  end;
end;

-- the directory a lookup at d3 must see: every earlier write applied
function serial_view(): SetData;
var view: SetData;
begin
  view := sram;
  apply_result(view, s1);
  return view;
end;

function merged_view(): SetData;
var view: SetData;
begin
  view := d3.snapshot;
  if BYPASS_DEPTH >= 3 then apply_result(view, s3); end;
  if BYPASS_DEPTH >= 2 then apply_result(view, s2); end;
  apply_result(view, s1);
  return view;
end;

procedure clear_lookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_result(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

function way_held(w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].state = ENTRY_HOLD & !tracker[e].other & tracker[e].way = w
  endexists;
end;

function s1_victim_of(x: Line): boolean;
begin
  return s1.valid & !s1.other & s1.victim & s1.victim_line = x;
end;

function is_lookup_of(l: Lookup; x: Line): boolean;
begin
  return l.valid & !l.other & tracker[l.entry].line = x;
end;

function same_set_data(a: SetData; b: SetData): boolean;
begin
  return forall w: Way do
    a[w].valid = b[w].valid & (a[w].valid -> a[w].line = b[w].line)
  endforall;
end;

-- the write slot keeps i1 off the port, so a read never meets a write
function sram_before_write(write_slot: boolean): SetData;
begin
  assert !write_slot "lookup issued in a write slot";
  return sram;
end;

function d3_miss(): boolean;
var view: SetData;
begin
  if !d3.valid | d3.other | d3.victim_replay then
    return false;
  end;
  view := merged_view();
  return !exists w: Way do
    view[w].valid & view[w].line = tracker[d3.entry].line
  endexists;
end;

procedure take_victim_entry(x: Line);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & tracker[e].state = ENTRY_FREE then
      found := true;
      tracker[e].state := ENTRY_VICTIM;
      tracker[e].other := false;
      tracker[e].line := x;
    end;
  end;
  assert found "eviction finds no free tracker entry";
end;

procedure take_other_entry();
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & tracker[e].state = ENTRY_FREE then
      found := true;
      tracker[e].state := ENTRY_OTHER;
      tracker[e].other := true;
    end;
  end;
  assert found "eviction finds no free tracker entry";
end;

startstate
begin
  for w: Way do
    undefine sram[w];
    sram[w].valid := false;
  end;
  for n: Node do
    plru[n] := false;
  end;
  undefine head;
  head.valid := false;
  for e: Entry do
    undefine tracker[e];
    tracker[e].state := ENTRY_FREE;
  end;
  clear_lookup(d1);
  clear_lookup(d2);
  clear_lookup(d3);
  clear_result(s1);
  clear_result(s2);
  clear_result(s3);
  draining := false;
end;

-- home agent

ruleset x: Line do
  rule "request for the set"
    !draining & !head.valid
  ==>
  begin
    head.valid := true;
    head.other := false;
    head.line := x;
  end;
end;

rule "request for another set"
  OTHER_SETS & !draining & !head.valid
==>
begin
  head.valid := true;
  head.other := true;
end;

rule "stop new requests"
  CHECK_PROGRESS & !draining
==>
begin
  draining := true;
end;

-- acknowledgements and last responses retire entries at any time after s1

ruleset e: Entry do
  rule "entry retires"
    tracker[e].state = ENTRY_HOLD | tracker[e].state = ENTRY_DONE |
    tracker[e].state = ENTRY_VICTIM | tracker[e].state = ENTRY_OTHER
  ==>
  var same_set: boolean;
  begin
    same_set := !tracker[e].other;
    undefine tracker[e];
    tracker[e].state := ENTRY_FREE;
    if same_set then
      for r: Entry do
        if tracker[r].state = ENTRY_WAIT then
          tracker[r].state := ENTRY_READY;
        end;
      end;
      if d1.valid then d1.retire_seen := true; end;
      if d2.valid then d2.retire_seen := true; end;
      if d3.valid then d3.retire_seen := true; end;
      if s1.valid then s1.retire_seen := true; end;
    end;
  end;
end;

-- one clk_core cycle of the directory pipeline

procedure cycle(choice: Choice; pick: Entry);
  var write_slot: boolean;
  var view: SetData;
  var serial: SetData;
  var excluded: WayMask;
  var result: Result;
  var hit: boolean;
  var way: Way;
  var found: boolean;
  var next_plru: Plru;
  var issue: boolean;
  var issue_entry: Entry;
  var issue_line: Line;
  var issue_other: boolean;
  var issue_replay: boolean;
  var next_d1: Lookup;
  var next_d3: Lookup;
  begin
    write_slot := s1.valid & s1.write;
    next_plru := plru;

    -- d3: hit, victim and new directory entry
    clear_result(result);
    if d3.valid then
      result.valid := true;
      result.entry := d3.entry;
      result.other := d3.other;
      result.retire_seen := d3.retire_seen;
      result.replay := false;
      result.holds_way := false;
      result.write := false;
      result.touch := false;
      result.victim := false;

      if d3.other then
        -- another set: any outcome, and its own victim entry
        result.write := choice >= 1;
        result.victim := choice = 2;

      elsif d3.victim_replay then
        result.replay := true;

      else
        assert forall f: Entry do
                 f = d3.entry | tracker[f].state = ENTRY_FREE | tracker[f].other |
                 tracker[f].line != tracker[d3.entry].line
               endforall &
               !s1_victim_of(tracker[d3.entry].line)
               "lookup proceeds while its line is live in another entry";
        view := merged_view();
        serial := serial_view();
        assert same_set_data(view, serial) "lookup does not see the directory as if serial";
        assert d3.plru = plru "lookup does not see the pseudo-LRU as if serial";

        hit := false;
        for w: Way do
          if view[w].valid then
            if view[w].line = tracker[d3.entry].line then
              hit := true;
              way := w;
            end;
          end;
        end;

        if hit then
          -- 0 no write, 1 write, 2 write and invalidate (last sharer evicts)
          result.holds_way := true;
          result.touch := true;
          result.way := way;
          result.write := choice >= 1;
          if choice = 1 then
            result.data := view[way];
          elsif choice = 2 then
            result.data.valid := false;
          end;

        elsif choice = 1 then
          -- miss that allocates
          excluded := d3.held;
          if BYPASS_DEPTH >= 1 & s1.valid & !s1.other & s1.holds_way then excluded[s1.way] := true; end;
          if BYPASS_DEPTH >= 2 & s2.valid & !s2.other & s2.holds_way then excluded[s2.way] := true; end;
          if BYPASS_DEPTH >= 3 & s3.valid & !s3.other & s3.holds_way then excluded[s3.way] := true; end;
          found := false;
          for w: Way do
            if !found & !view[w].valid & !excluded[w] then
              found := true;
              way := w;
            end;
          end;
          if !found & exists w: Way do !excluded[w] endexists then
            found := true;
            way := plru_victim(d3.plru, excluded);
          end;

          if !found then
            result.replay := true;
          else
            assert !way_held(way) & !(s1.valid & !s1.other & s1.holds_way & s1.way = way)
                   "victim is a way held by a live entry";
            if view[way].valid then
              result.victim := true;
              result.victim_line := view[way].line;
            end;
            result.holds_way := true;
            result.touch := true;
            result.write := true;
            result.way := way;
            result.data.valid := true;
            result.data.line := tracker[d3.entry].line;
          end;
        end;

        if result.touch then
          next_plru := plru_touch(d3.plru, result.way);
        end;
      end;
    end;

    -- i1: replay first, then the head of the intake
    issue := false;
    issue_replay := false;
    if !write_slot then
      if replay_ready() then
        if (!REPLAY_RESERVE | free_entries() >= lookups_without_victim_entry() + 1) &
           (!REPLAY_CONFLICT_CHECK | !line_conflict(tracker[pick].line, true, pick)) then
          issue := true;
          issue_replay := true;
          issue_entry := pick;
          issue_other := false;
          issue_line := tracker[pick].line;
        end;
      end;
      if !issue & head.valid & (!REPLAY_RESERVE | !replay_ready()) then
        if free_entries() >= lookups_without_victim_entry() + 2 then
          if head.other then
            issue := true;
            issue_other := true;
          elsif !line_conflict(head.line, false, pick) then
            issue := true;
            issue_other := false;
            issue_line := head.line;
          end;
        end;
      end;
    end;

    -- d2: ways held in the set, pseudo-LRU with the d3 bypass
    clear_lookup(next_d3);
    if d2.valid then
      next_d3 := d2;
      if !d2.other then
        for w: Way do
          next_d3.held[w] := way_held(w);
        end;
        next_d3.plru := plru;
        if result.valid & !result.other & result.touch then
          if PLRU_BYPASS_ALWAYS | result.write then
            next_d3.plru := next_plru;
          end;
        end;
      end;
    end;

    -- s1: tracker update and directory write at the end of the cycle
    if s1.valid then
      if s1.other then
        tracker[s1.entry].state := ENTRY_OTHER;
        if s1.victim then
          take_other_entry();
        end;
      elsif s1.replay then
        if REPLAY_SEES_RETIRE & s1.retire_seen then
          tracker[s1.entry].state := ENTRY_READY;
        else
          tracker[s1.entry].state := ENTRY_WAIT;
        end;
      else
        if s1.holds_way then
          tracker[s1.entry].state := ENTRY_HOLD;
          tracker[s1.entry].way := s1.way;
        else
          tracker[s1.entry].state := ENTRY_DONE;
        end;
        if s1.victim then
          take_victim_entry(s1.victim_line);
        end;
      end;
      if s1.write & !s1.other then
        sram[s1.way] := s1.data;
      end;
    end;
    plru := next_plru;

    -- i1 allocation and directory read
    clear_lookup(next_d1);
    if issue then
      if issue_replay then
        tracker[issue_entry].state := ENTRY_PIPE;
      else
        found := false;
        for e: Entry do
          if !found & tracker[e].state = ENTRY_FREE then
            found := true;
            issue_entry := e;
          end;
        end;
        assert found "intake finds no free tracker entry";
        tracker[issue_entry].state := ENTRY_PIPE;
        tracker[issue_entry].other := issue_other;
        if !issue_other then
          tracker[issue_entry].line := issue_line;
        end;
        undefine head;
        head.valid := false;
      end;
      next_d1.valid := true;
      next_d1.entry := issue_entry;
      next_d1.other := issue_other;
      next_d1.victim_replay := false;
      next_d1.retire_seen := false;
      if !issue_other then
        next_d1.snapshot := sram_before_write(write_slot);
      end;
    end;

    -- victim compare against the younger lookups of the same line
    if VICTIM_REPLAY & result.valid & !result.other & result.victim then
      if is_lookup_of(next_d1, result.victim_line) then next_d1.victim_replay := true; end;
      if is_lookup_of(d1, result.victim_line) then d1.victim_replay := true; end;
      if is_lookup_of(next_d3, result.victim_line) then next_d3.victim_replay := true; end;
    end;

    -- stage registers
    s3 := s2;
    s2 := s1;
    s1 := result;
    d3 := next_d3;
    d2 := d1;
    d1 := next_d1;
  end;

function choice_allowed(choice: Choice): boolean;
begin
  return (!d3.valid -> choice = 0) &
         (d3_miss() -> choice <= 1) &
         (d3.valid & d3.victim_replay -> choice = 0);
end;

-- the entry of a replay is picked only when one is ready, in any order
ruleset choice: Choice do
  rule "clock"
    !replay_ready() & choice_allowed(choice)
  ==>
  var any: Entry;
  begin
    cycle(choice, any);
  end;
end;

ruleset choice: Choice; pick: Entry do
  rule "clock with a replay ready"
    tracker[pick].state = ENTRY_READY & choice_allowed(choice)
  ==>
  begin
    cycle(choice, pick);
  end;
end;

-- properties

function lines_unique(): boolean;
var view: SetData;
begin
  view := serial_view();
  return forall v: Way do
    forall w: Way do
      (v != w & view[v].valid & view[w].valid) -> view[v].line != view[w].line
    endforall
  endforall;
end;

invariant "no two valid ways of the set hold one line"
  lines_unique();

function settled(e: Entry): boolean;
begin
  return (tracker[e].state = ENTRY_HOLD | tracker[e].state = ENTRY_DONE |
          tracker[e].state = ENTRY_VICTIM) & !tracker[e].other;
end;

invariant "no two live entries hold one line"
  forall e: Entry do
    forall f: Entry do
      (e != f & settled(e) & settled(f)) -> tracker[e].line != tracker[f].line
    endforall
  endforall;

liveness "every request completes once new requests stop"
  !CHECK_PROGRESS |
  draining & !head.valid & !d1.valid & !d2.valid & !d3.valid & !s1.valid &
  forall e: Entry do tracker[e].state = ENTRY_FREE endforall;
