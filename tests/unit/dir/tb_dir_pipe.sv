module tb_dir_pipe;
  timeunit 1ns;
  timeprecision 1ps;

  import sf_pkg::*;

  localparam int ENTRIES = 32;

  logic clk;
  logic core_reset;
  logic div2_last;
  logic [AGENTS-1:0] d3_snoop_mask;
  logic [1:0] d3_snoop_opcode;
  logic d3_victim_valid;
  logic [AGENTS-1:0] d3_victim_mask;
  logic [LINE_BITS-1:0] d3_victim_address;
  logic lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [LINE_BITS-1:0] lookup_address;
  logic [OPCODE_BITS-1:0] lookup_opcode;
  logic [AGENT_BITS-1:0] lookup_agent;
  logic write_slot;
  logic init_done;
  logic [SET_BITS-1:0] d2_set;
  logic [WAYS-1:0] d2_held_ways;
  logic result_valid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic result_replay;
  logic result_holds_way;
  logic [WAY_BITS-1:0] result_way;
  logic [AGENTS-1:0] result_snoop_mask;
  logic [1:0] result_snoop_opcode;
  logic [1:0] result_grant;
  logic [1:0] result_status;
  logic result_directory_write;
  logic result_victim_valid;
  logic [LINE_BITS-1:0] result_victim_address;
  logic [AGENTS-1:0] result_victim_mask;
  logic inject_arm;
  logic inject_double;
  logic [5:0] inject_bit;
  logic inject_used;
  logic poison_clear_request;
  logic [SET_BITS-1:0] poison_clear_set;
  logic poison_clear_done;
  logic [SETS-1:0] poison_flags;
  logic event_lookup;
  logic event_update;
  logic event_replay;
  logic event_eviction;
  logic event_corrected;
  logic event_uncorrected;
  logic [SET_BITS-1:0] event_set;
  logic [WAY_BITS-1:0] event_way;
  logic [7:0] event_syndrome;
  logic event_poison_cleared;
  logic [SET_BITS-1:0] event_poison_cleared_set;

  sf_dir_pipe dut (
    .clk(clk),
    .scan_mode(1'b0),
    .core_reset(core_reset),
    .div2_last(div2_last),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_agent(lookup_agent),
    .lookup_replay(1'b0),
    .write_slot(write_slot),
    .init_done(init_done),
    .d2_set(d2_set),
    .d2_held_ways(d2_held_ways),
    .d3_snoop_mask(d3_snoop_mask),
    .d3_snoop_opcode(d3_snoop_opcode),
    .d3_victim_valid(d3_victim_valid),
    .d3_victim_mask(d3_victim_mask),
    .d3_victim_address(d3_victim_address),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_replay(result_replay),
    .result_holds_way(result_holds_way),
    .result_way(result_way),
    .result_snoop_mask(result_snoop_mask),
    .result_snoop_opcode(result_snoop_opcode),
    .result_grant(result_grant),
    .result_status(result_status),
    .result_directory_write(result_directory_write),
    .result_victim_valid(result_victim_valid),
    .result_victim_address(result_victim_address),
    .result_victim_mask(result_victim_mask),
    .inject_arm(inject_arm),
    .inject_double(inject_double),
    .inject_bit(inject_bit),
    .inject_used(inject_used),
    .poison_clear_request(poison_clear_request),
    .poison_clear_set(poison_clear_set),
    .poison_clear_done(poison_clear_done),
    .poison_flags(poison_flags),
    .event_lookup(event_lookup),
    .event_update(event_update),
    .event_replay(event_replay),
    .event_eviction(event_eviction),
    .event_corrected(event_corrected),
    .event_uncorrected(event_uncorrected),
    .event_set(event_set),
    .event_way(event_way),
    .event_syndrome(event_syndrome),
    .event_poison_cleared(event_poison_cleared),
    .event_poison_cleared_set(event_poison_cleared_set)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  // clk_div2 phase, as sf_clock_reset gives it
  always @(posedge clk) begin
    div2_last <= core_reset ? 1'b0 : !div2_last;
  end

  // the D3 outputs are the values that the S1 result registers take
  logic [AGENTS-1:0] d3_seen_snoop_mask;
  logic [1:0] d3_seen_snoop_opcode;
  logic d3_seen_victim_valid;
  logic [AGENTS-1:0] d3_seen_victim_mask;
  logic [LINE_BITS-1:0] d3_seen_victim_address;

  always @(posedge clk) begin
    d3_seen_snoop_mask <= d3_snoop_mask;
    d3_seen_snoop_opcode <= d3_snoop_opcode;
    d3_seen_victim_valid <= d3_victim_valid;
    d3_seen_victim_mask <= d3_victim_mask;
    d3_seen_victim_address <= d3_victim_address;
  end

  always @(negedge clk) begin
    if (!core_reset && result_valid) begin
      if (d3_seen_snoop_mask != result_snoop_mask
          || (result_snoop_mask != '0 && d3_seen_snoop_opcode != result_snoop_opcode)) begin
        fail("D3 snoop outputs differ from the S1 result");
      end
      if (d3_seen_victim_valid != result_victim_valid
          || (result_victim_valid && (d3_seen_victim_mask != result_victim_mask
          || d3_seen_victim_address != result_victim_address))) begin
        fail("D3 victim outputs differ from the S1 result");
      end
    end
  end

  // reference directory
  typedef struct packed {
    logic [AGENTS-1:0] presence;
    logic [1:0] state;
    logic [DIR_TAG_BITS-1:0] tag;
  } entry_t;

  entry_t directory [SETS][WAYS];
  logic [WAYS-2:0] plru [SETS];
  bit poisoned [SETS];
  int stored_error [SETS][WAYS];

  // tracker model
  bit entry_live [ENTRIES];
  bit entry_holds [ENTRIES];
  logic [SET_BITS-1:0] entry_set [ENTRIES];
  logic [WAY_BITS-1:0] entry_way [ENTRIES];
  logic [LINE_BITS-1:0] entry_line [ENTRIES];
  int entry_retire [ENTRIES];
  bit entry_waiting [ENTRIES];
  logic [OPCODE_BITS-1:0] entry_opcode [ENTRIES];
  logic [AGENT_BITS-1:0] entry_agent [ENTRIES];
  logic [LINE_BITS-1:0] victim_line [$];
  int victim_retire [$];

  // lookups in flight
  typedef struct {
    int issue;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0] line;
    logic [OPCODE_BITS-1:0] opcode;
    logic [AGENT_BITS-1:0] agent;
    logic [WAYS-1:0] held;
  } lookup_t;

  lookup_t pending [$];

  // results of the last cycles, for exclusion and the victim rule
  int recent_cycle [$];
  logic [SET_BITS-1:0] recent_set [$];
  logic [WAYS-1:0] recent_hold [$];
  int chosen_cycle [$];
  logic [LINE_BITS-1:0] chosen_line [$];

  lookup_t request [$];
  int retire_span;
  int cycle;
  int errors;
  int results;
  int replays;
  int evictions;
  int corrected;
  int uncorrected;
  int allocations;
  int inject_pending_kind;
  logic [SET_BITS-1:0] expect_clear_set;

  function automatic logic [DIR_TAG_BITS-1:0] tag_of(input logic [LINE_BITS-1:0] line);
    return {line[LINE_BITS-1:13], line[4:0]};
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [LINE_BITS-1:0] line);
    return line[12:5];
  endfunction

  function automatic bit valid_state(input logic [1:0] state);
    return state == STATE_SHARED || state == STATE_UNIQUE;
  endfunction

  function automatic int plru_walk(input logic [WAYS-2:0] bits, input logic [WAYS-1:0] eligible);
    int node;
    int low;
    int size;
    node = 0;
    low = 0;
    size = WAYS;
    while (size > 1) begin
      logic lower_ok;
      logic upper_ok;
      bit upper;
      lower_ok = 0;
      upper_ok = 0;
      for (int way = low; way < low + size / 2; way++) lower_ok |= eligible[way];
      for (int way = low + size / 2; way < low + size; way++) upper_ok |= eligible[way];
      upper = (bits[node] && upper_ok) || !lower_ok;
      if (upper) low = low + size / 2;
      node = 2 * node + 1 + int'(upper);
      size = size / 2;
    end
    return low;
  endfunction

  function automatic logic [WAYS-2:0] plru_touch(input logic [WAYS-2:0] bits, input int way);
    logic [WAYS-2:0] next;
    next = bits;
    next[0] = !way[2];
    next[1 + way[2]] = !way[1];
    next[3 + way[2:1]] = !way[0];
    return next;
  endfunction

  task automatic fail(input string text);
    $display("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // expected outcome of the lookup whose result is in S1 now
  task automatic check_result(input lookup_t lookup);
    logic [SET_BITS-1:0] set;
    logic [DIR_TAG_BITS-1:0] tag;
    logic [AGENTS-1:0] requester;
    logic [WAYS-1:0] excluded;
    int hit_way;
    int double_way;
    int single_way;
    bit victim_replay;
    bit expect_replay;
    bit poison_before;
    logic [1:0] status;
    logic [1:0] grant;
    logic [AGENTS-1:0] snoop_mask;
    logic [1:0] snoop_opcode;
    bit write;
    bit holds;
    bit allocate;
    int way;
    entry_t old_entry;
    entry_t new_entry;
    bit evict;
    entry_t victim;
    set = set_of(lookup.line);
    tag = tag_of(lookup.line);
    requester = AGENTS'(1) << lookup.agent;
    status = STATUS_OK;
    grant = GRANT_NONE;
    snoop_mask = '0;
    snoop_opcode = 'x;
    write = 0;
    holds = 0;
    allocate = 0;
    expect_replay = 0;
    evict = 0;
    way = 0;
    victim = '0;

    if (result_entry != lookup.entry) fail($sformatf("result entry %0d, expected %0d", result_entry, lookup.entry));

    // exclusion: tracker view at D2 and the three results ahead
    excluded = lookup.held;
    for (int index = 0; index < recent_cycle.size(); index++) begin
      if (recent_cycle[index] >= cycle - 3 && recent_set[index] == set) excluded |= recent_hold[index];
    end

    // victims chosen at or after this lookup's I1
    victim_replay = 0;
    for (int index = 0; index < chosen_cycle.size(); index++) begin
      if (chosen_cycle[index] >= lookup.issue && chosen_line[index] == lookup.line) victim_replay = 1;
    end

    hit_way = -1;
    double_way = -1;
    single_way = -1;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (valid_state(directory[set][index].state) && directory[set][index].tag == tag) hit_way = index;
      if (stored_error[set][index] == 2) double_way = index;
      if (stored_error[set][index] == 1) single_way = index;
    end
    poison_before = poisoned[set];

    if (lookup.opcode > OP_EVICT) begin
      status = STATUS_OPCODE_ERROR;
    end else if (poison_before || double_way >= 0) begin
      status = STATUS_POISON;
    end else if (victim_replay) begin
      expect_replay = 1;
    end else begin
      old_entry = hit_way >= 0 ? directory[set][hit_way] : '0;
      new_entry = old_entry;
      case (lookup.opcode)
        OP_READ_SHARED: begin
          grant = GRANT_SHARED;
          snoop_opcode = SNP_TO_SHARED;
          if (hit_way < 0) begin
            allocate = 1;
            new_entry = '{presence: requester, state: STATE_SHARED, tag: tag};
          end else if ((old_entry.presence & requester) == 0) begin
            write = 1;
            new_entry.state = STATE_SHARED;
            new_entry.presence = old_entry.presence | requester;
            if (old_entry.state == STATE_UNIQUE) snoop_mask = old_entry.presence;
          end else if (old_entry.state == STATE_UNIQUE) begin
            grant = GRANT_UNIQUE;
          end
        end
        OP_READ_UNIQUE, OP_CLEAN_UNIQUE: begin
          grant = GRANT_UNIQUE;
          snoop_opcode = SNP_INVALIDATE;
          new_entry = '{presence: requester, state: STATE_UNIQUE, tag: tag};
          if (hit_way < 0) begin
            allocate = 1;
          end else begin
            snoop_mask = old_entry.presence & ~requester;
            write = !(old_entry.state == STATE_UNIQUE && old_entry.presence == requester);
          end
        end
        OP_READ_ONCE: begin
          snoop_opcode = SNP_ONCE;
          if (hit_way >= 0 && old_entry.state == STATE_UNIQUE && (old_entry.presence & requester) == 0) snoop_mask = old_entry.presence;
        end
        default: begin
          if (hit_way >= 0 && (old_entry.presence & requester) != 0) begin
            write = 1;
            new_entry.presence = old_entry.presence & ~requester;
            if (new_entry.presence == 0) new_entry.state = STATE_INVALID;
          end
        end
      endcase
      holds = hit_way >= 0;
      way = hit_way;
      if (allocate) begin
        logic [WAYS-1:0] free;
        free = '0;
        for (int index = 0; index < WAYS; index++) begin
          free[index] = !valid_state(directory[set][index].state) && !excluded[index];
        end
        if (excluded == '1) begin
          expect_replay = 1;
          grant = GRANT_NONE;
        end else begin
          holds = 1;
          write = 1;
          if (free != 0) begin
            for (int index = WAYS - 1; index >= 0; index--) if (free[index]) way = index;
          end else begin
            way = plru_walk(plru[set], ~excluded);
            victim = directory[set][way];
            evict = victim.presence != 0;
          end
        end
      end
      if (expect_replay) begin
        grant = GRANT_NONE;
        snoop_mask = '0;
        holds = 0;
        write = 0;
      end
    end

    if (result_status != status) fail($sformatf("status %0d, expected %0d", result_status, status));
    if (result_replay != expect_replay) fail($sformatf("replay %0d, expected %0d", result_replay, expect_replay));
    if (result_grant != grant) fail($sformatf("grant %0d, expected %0d", result_grant, grant));
    if (result_snoop_mask != snoop_mask) fail($sformatf("snoop mask %h, expected %h", result_snoop_mask, snoop_mask));
    if (snoop_mask != 0 && result_snoop_opcode != snoop_opcode) fail("snoop opcode");
    if (result_holds_way != holds) fail($sformatf("holds way %0d, expected %0d", result_holds_way, holds));
    if (holds && result_way != WAY_BITS'(way)) fail($sformatf("way %0d, expected %0d", result_way, way));
    if (result_directory_write != write) fail($sformatf("directory write %0d, expected %0d", result_directory_write, write));
    if (result_victim_valid != evict) fail($sformatf("victim %0d, expected %0d", result_victim_valid, evict));
    if (evict && (result_victim_address != {victim.tag[DIR_TAG_BITS-1:5], set, victim.tag[4:0]} || result_victim_mask != victim.presence)) begin
      fail("victim line or mask");
    end

    // error events
    if (status != STATUS_OPCODE_ERROR && !poison_before && double_way >= 0) begin
      if (!event_uncorrected || event_set != set || event_way != WAY_BITS'(double_way)) fail("uncorrected event missing");
      poisoned[set] = 1;
      uncorrected++;
    end else if (event_uncorrected) begin
      fail("unexpected uncorrected event");
    end
    if (status == STATUS_OK && single_way >= 0) begin
      if (!event_corrected || event_set != set || event_way != WAY_BITS'(single_way)) fail("corrected event missing");
      stored_error[set][single_way] = 0;
      corrected++;
    end else if (event_corrected) begin
      fail("unexpected corrected event");
    end
    if (!write_slot && (write || (status == STATUS_OK && single_way >= 0))) fail("write slot missing");

    // commit
    if (write) begin
      directory[set][way] = new_entry;
      stored_error[set][way] = 0;
      if (dut.s1_inject) begin
        stored_error[set][way] = inject_pending_kind;
        inject_pending_kind = 0;
      end
    end
    if (holds) plru[set] = plru_touch(plru[set], way);
    if (allocate && holds) allocations++;
    if (expect_replay) replays++;
    if (evict) begin
      evictions++;
      chosen_cycle.push_back(cycle - 1);
      chosen_line.push_back(result_victim_address);
    end
    recent_cycle.push_back(cycle);
    recent_set.push_back(set);
    recent_hold.push_back(holds ? WAYS'(1) << way : '0);

    // tracker: the entry holds its way, or waits for a same-set retire
    if (holds) begin
      entry_holds[lookup.entry] = 1;
      entry_way[lookup.entry] = WAY_BITS'(way);
    end
    entry_waiting[lookup.entry] = expect_replay;
    entry_retire[lookup.entry] = expect_replay ? 0 : cycle + 2 + $urandom_range(retire_span);
    if (evict) begin
      victim_line.push_back(result_victim_address);
      victim_retire.push_back(cycle + 2 + $urandom_range(retire_span));
    end
  endtask


  function automatic bit line_busy(input logic [LINE_BITS-1:0] line);
    for (int entry = 0; entry < ENTRIES; entry++) if (entry_live[entry] && entry_line[entry] == line) return 1;
    foreach (victim_line[index]) if (victim_line[index] == line) return 1;
    return 0;
  endfunction

  function automatic int free_entry();
    for (int entry = 0; entry < ENTRIES; entry++) if (!entry_live[entry]) return entry;
    return -1;
  endfunction

  function automatic logic [LINE_BITS-1:0] make_line(input int set, input int index);
    return {LINE_BITS'(index) << 13} | LINE_BITS'(set << 5) | LINE_BITS'(index % 7);
  endfunction

  task automatic request_line(input logic [LINE_BITS-1:0] line, input logic [OPCODE_BITS-1:0] opcode, input int agent);
    lookup_t item;
    item.line = line;
    item.opcode = opcode;
    item.agent = AGENT_BITS'(agent);
    item.issue = 0;
    item.entry = 0;
    item.held = 0;
    request.push_back(item);
  endtask

  function automatic bit in_flight(input int entry);
    foreach (pending[index]) if (pending[index].entry == ENTRY_BITS'(entry)) return 1;
    return 0;
  endfunction

  task automatic issue(input int entry, input logic [LINE_BITS-1:0] line, input logic [OPCODE_BITS-1:0] opcode, input logic [AGENT_BITS-1:0] agent);
    lookup_t item;
    item.issue = cycle;
    item.entry = ENTRY_BITS'(entry);
    item.line = line;
    item.opcode = opcode;
    item.agent = agent;
    item.held = '0;
    pending.push_back(item);
    entry_retire[entry] = -1;
    lookup_valid <= 1'b1;
    lookup_entry <= ENTRY_BITS'(entry);
    lookup_address <= line;
    lookup_opcode <= opcode;
    lookup_agent <= agent;
  endtask

  // every signal is driven and sampled at the falling edge
  always @(negedge clk) begin
    logic [WAYS-1:0] held;
    cycle++;

    if (!core_reset && init_done) begin
      // tracker view for the lookup in D2
      held = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_live[entry] && entry_holds[entry] && entry_set[entry] == d2_set) held[entry_way[entry]] = 1;
      end
      d2_held_ways = held;
      foreach (pending[index]) if (pending[index].issue == cycle - 2) pending[index].held = held;

      // flags as left by the results before this one
      for (int set = 0; set < SETS; set++) begin
        if (poison_flags[set] != poisoned[set]) fail($sformatf("poison flag of set %0d", set));
      end

      // result of the lookup issued four cycles ago
      if (result_valid) begin
        if (pending.size() == 0 || pending[0].issue != cycle - 4) begin
          fail("result without a lookup");
        end else begin
          check_result(pending.pop_front());
          results++;
        end
      end else if (pending.size() != 0 && pending[0].issue == cycle - 4) begin
        fail("lookup without a result");
        void'(pending.pop_front());
      end
      while (recent_cycle.size() != 0 && recent_cycle[0] < cycle - 3) begin
        void'(recent_cycle.pop_front());
        void'(recent_set.pop_front());
        void'(recent_hold.pop_front());
      end
      while (chosen_cycle.size() > 8) begin
        void'(chosen_cycle.pop_front());
        void'(chosen_line.pop_front());
      end
      if (event_poison_cleared) begin
        if (event_poison_cleared_set != expect_clear_set) fail("poison clear set");
        for (int way = 0; way < WAYS; way++) begin
          directory[event_poison_cleared_set][way] = '0;
          stored_error[event_poison_cleared_set][way] = 0;
        end
        poisoned[event_poison_cleared_set] = 0;
      end

      // retire entries and victims
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_live[entry] && !entry_waiting[entry] && entry_retire[entry] > 0 && entry_retire[entry] <= cycle) begin
          entry_live[entry] = 0;
          entry_holds[entry] = 0;
          for (int other = 0; other < ENTRIES; other++) begin
            if (entry_live[other] && entry_waiting[other] && entry_set[other] == entry_set[entry]) entry_waiting[other] = 0;
          end
        end
      end
      while (victim_retire.size() != 0 && victim_retire[0] <= cycle) begin
        void'(victim_retire.pop_front());
        void'(victim_line.pop_front());
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_live[entry] && entry_waiting[entry]) begin
          bit blocked;
          blocked = 0;
          for (int other = 0; other < ENTRIES; other++) begin
            if (other != entry && entry_live[other] && entry_set[other] == entry_set[entry]) blocked = 1;
          end
          foreach (victim_line[index]) if (set_of(victim_line[index]) == entry_set[entry]) blocked = 1;
          if (!blocked) entry_waiting[entry] = 0;
        end
      end

      // issue: a replayed entry first, then a new request
      lookup_valid <= 1'b0;
      if (!write_slot) begin
        int chosen;
        chosen = -1;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (chosen < 0 && entry_live[entry] && !entry_waiting[entry] && entry_retire[entry] == 0 && !entry_holds[entry] && !in_flight(entry)) begin
            chosen = entry;
          end
        end
        if (chosen >= 0) begin
          issue(chosen, entry_line[chosen], entry_opcode[chosen], entry_agent[chosen]);
        end else if (request.size() != 0 && free_entry() >= 0 && !line_busy(request[0].line)) begin
          lookup_t item;
          item = request.pop_front();
          chosen = free_entry();
          entry_live[chosen] = 1;
          entry_holds[chosen] = 0;
          entry_waiting[chosen] = 0;
          entry_retire[chosen] = 0;
          entry_line[chosen] = item.line;
          entry_set[chosen] = set_of(item.line);
          entry_opcode[chosen] = item.opcode;
          entry_agent[chosen] = item.agent;
          issue(chosen, item.line, item.opcode, item.agent);
        end
      end
    end
  end

  // the intake never issues into a write slot
  always @(posedge clk) begin
    if (lookup_valid && write_slot) fail("lookup issued into a write slot");
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (request.size() == 0 && pending.size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic run_random(input int count, input int sets, input int lines);
    for (int index = 0; index < count; index++) begin
      int set;
      int opcode;
      set = 40 + $urandom_range(sets - 1);
      opcode = $urandom_range(99);
      opcode = opcode < 35 ? 0 : opcode < 60 ? 1 : opcode < 67 ? 2 : opcode < 77 ? 3 : opcode < 97 ? 4 : 5 + $urandom_range(10);
      request_line(make_line(set, 1 + $urandom_range(lines - 1)), OPCODE_BITS'(opcode), $urandom_range(AGENTS - 1));
    end
    wait_idle();
  endtask

  task automatic arm_injection(input bit double, input int bit_index);
    @(negedge clk);
    inject_double <= double;
    inject_bit <= 6'(bit_index);
    inject_arm <= 1'b1;
    inject_pending_kind = double ? 2 : 1;
    while (!inject_used) @(negedge clk);
    inject_arm <= 1'b0;
    while (inject_used) @(negedge clk);
  endtask

  task automatic clear_poison(input int set);
    @(negedge clk);
    expect_clear_set = SET_BITS'(set);
    poison_clear_set <= SET_BITS'(set);
    poison_clear_request <= 1'b1;
    while (!poison_clear_done) @(negedge clk);
    if (poison_flags[set]) fail("flag still set at done");
    poison_clear_request <= 1'b0;
    while (poison_clear_done) @(negedge clk);
  endtask

  int sweep_cycles;
  int watchdog;

  initial begin
    if (!$value$plusargs("retire=%d", retire_span)) retire_span = 12;
    errors = 0;
    cycle = 0;
    results = 0;
    replays = 0;
    evictions = 0;
    corrected = 0;
    uncorrected = 0;
    allocations = 0;
    inject_pending_kind = 0;
    lookup_valid = 1'b0;
    lookup_entry = '0;
    lookup_address = '0;
    lookup_opcode = '0;
    lookup_agent = '0;
    d2_held_ways = '0;
    inject_arm = 1'b0;
    inject_double = 1'b0;
    inject_bit = '0;
    poison_clear_request = 1'b0;
    poison_clear_set = '0;
    for (int set = 0; set < SETS; set++) begin
      plru[set] = '0;
      poisoned[set] = 0;
      for (int way = 0; way < WAYS; way++) begin
        directory[set][way] = '0;
        stored_error[set][way] = 0;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) entry_live[entry] = 0;

    // reset, then the sweep
    core_reset = 1'b1;
    repeat (9) @(negedge clk);
    core_reset = 1'b0;
    sweep_cycles = 0;
    while (!init_done && sweep_cycles <= 300) begin
      if (!write_slot) fail("write slot low in the sweep");
      sweep_cycles++;
      @(negedge clk);
    end
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    if (sweep_cycles != 256) fail("sweep length");

    // first access right after the sweep: a miss into an empty set
    request_line(make_line(3, 1), OP_READ_SHARED, 2);
    wait_idle();

    // fill six ways of set 10, then four same-set misses back to back with two free ways
    for (int index = 1; index <= 6; index++) request_line(make_line(10, index), OP_READ_SHARED, index);
    wait_idle();
    for (int index = 7; index <= 10; index++) request_line(make_line(10, index), OP_READ_UNIQUE, index);
    wait_idle();

    // a hit without a write, then a miss to the same set
    request_line(make_line(10, 9), OP_READ_UNIQUE, 9);
    request_line(make_line(10, 11), OP_READ_SHARED, 1);
    wait_idle();

    // held ways: long-lived entries, then misses that must avoid them
    retire_span = 60;
    for (int index = 12; index <= 19; index++) request_line(make_line(10, index), OP_READ_SHARED, index % 16);
    request_line(make_line(10, 20), OP_READ_SHARED, 3);
    request_line(make_line(10, 21), OP_READ_UNIQUE, 4);
    wait_idle();
    retire_span = 12;

    // a miss that evicts a line, with a request for that line right behind
    for (int round = 0; round < 20; round++) begin
      request_line(make_line(11, 1 + round % 9), OP_READ_SHARED, round % 16);
      request_line(make_line(11, 1 + (round * 5) % 9), OP_READ_UNIQUE, (round + 3) % 16);
      request_line(make_line(11, 1 + (round * 7) % 9), OP_READ_SHARED, (round + 5) % 16);
    end
    wait_idle();

    // single error: injected, corrected and written back
    request_line(make_line(20, 1), OP_READ_SHARED, 1);
    fork
      arm_injection(0, 17);
    join_none
    wait_idle();
    for (int index = 2; index <= 5; index++) request_line(make_line(20, index), OP_READ_ONCE, index);
    wait_idle();
    request_line(make_line(20, 1), OP_READ_ONCE, 3);
    wait_idle();
    if (corrected != 1) fail($sformatf("%0d corrections, expected 1", corrected));

    // double error: the set is poisoned, then cleared and used again
    request_line(make_line(21, 1), OP_READ_UNIQUE, 4);
    fork
      arm_injection(1, 63);
    join_none
    wait_idle();
    request_line(make_line(21, 2), OP_READ_SHARED, 5);
    request_line(make_line(21, 1), OP_READ_SHARED, 6);
    request_line(make_line(21, 3), OP_READ_SHARED, 7);
    wait_idle();
    if (!poison_flags[21] || uncorrected != 1) fail("set 21 not poisoned");
    fork
      clear_poison(21);
    join_none
    for (int index = 0; index < 12; index++) request_line(make_line(21, 4 + index), OP_READ_ONCE, 7);
    wait_idle();
    request_line(make_line(21, 1), OP_READ_SHARED, 6);
    request_line(make_line(21, 6), OP_READ_UNIQUE, 8);
    wait_idle();
    if (poison_flags[21]) fail("set 21 still poisoned");

    // random traffic on a few hot sets
    run_random(3000, 3, 14);
    retire_span = 40;
    run_random(3000, 2, 12);
    retire_span = 4;
    run_random(3000, 6, 20);

    $display("FIGURE lookups %0d", results);
    $display("FIGURE allocations %0d", allocations);
    $display("FIGURE evictions %0d", evictions);
    $display("FIGURE replays %0d", replays);
    $display("FIGURE corrected %0d", corrected);
    $display("FIGURE uncorrected %0d", uncorrected);
    if (evictions == 0 || replays == 0) fail("traffic reached no eviction or no replay");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    watchdog = 200000;
    repeat (watchdog) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
