package sf_tb_pkg;
  import sf_pkg::*;
  import sf_ref_pkg::*;

  // timing assumptions at the pins, in clk_core cycles
  // a lookup enters I1 no earlier than edge 1 after acceptance and ends D3 at least 4 edges before its completion
  localparam longint LOOKUP_AFTER_ACCEPT = 1;
  localparam longint COMPLETION_AFTER_LOOKUP = 4;
  // an unstalled lookup's D3 ends 4 edges after its acceptance edge
  localparam longint INJECT_D3_AFTER_ACCEPT = 4;
  localparam int ERROR_LIMIT = 20;
  int error_limit = ERROR_LIMIT;

  // bench time and state, written by the top
  longint cycle;
  bit core_active;
  bit div2_active;
  bit div4_active;
  bit axi_enabled;
  bit link_fatal;
  longint fatal_cycle;
  int errors;
  bit verbose;

  // knobs of the agents
  int cpl_ready_percent = 100;
  bit cpl_hold;
  bit ack_hold;
  int grant_delay_min = 2;
  int grant_delay_max = 6;
  int ack_delay_max = 2;
  int request_gap_percent = 0;
  int round_trip_min = 16;
  int round_trip_max = 16;
  int credit_delay_max = 2;
  bit credit_withhold[PORTS];
  bit credit_extra[PORTS][LANES];
  // clk_core cycles by which a partner's initial grants start after the first edge allowed
  int initial_grant_wait[PORTS];
  bit response_hold[AGENTS];
  bit grant_hold[AGENTS];
  int ras_ready_percent = 100;

  // set once scan_mode rises at the end of a run, when the home agent stops
  // taking completions, since the slice then runs from scan_clk
  bit scan_entered;

  // divided clock edges as the bench derives them from the reset release
  bit phase_locked;
  bit div2_tick;
  bit div4_tick;
  longint release_edge;

  // work for the agents, filled by the tests
  logic [63:0] request_queue[$];
  int stray_acks[$];
  localparam int STRAY_DROPPED = 256;
  localparam int STRAY_LOST = 512;

  class sf_stray;
    int port;
    int agent;
    int entry;
    logic [1:0] kind;
  endclass

  sf_stray stray_responses[$];

  class sf_axi_command;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] expected;
    logic [31:0] compare_mask;
    logic [1:0] expected_response;
    bit check;
    bit done;
    bit aborted;
    logic [31:0] result;
    logic [1:0] response;
    longint done_cycle;
  endclass

  sf_axi_command axi_queue[$];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("sf_slice_tb failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  class sf_snoop;
    int port;
    int lane;
    int agent;
    logic [79:0] data;
    longint cycle;
    logic [1:0] response;
    bit responded;
  endclass

  class sf_request;
    int id;
    logic [63:0] data;
    logic [7:0] tag;
    logic [45:0] line;
    int set;
    logic [3:0] agent;
    logic [3:0] opcode;
    longint accept_cycle;
    bit completed;
    longint cpl_cycle;
    logic [31:0] cpl_data;
    int entry = -1;
    sf_snoop snoops[$];
    bit data_response;
    int responses_open;
    longint last_response_cycle = -1;
    bit delivered;
    bit acked;
    longint ack_cycle;
    bit processed;
    outcome_t outcome;
    int way = -1;
    bit holds_way;
    bit after_fatal;
  endclass

  class sf_victim;
    int set;
    logic [45:0] line;
    int entry = -1;
    bit observed;
    bit applied;
    bit attributed;
    logic [15:0] presence;
    logic [15:0] snooped;
    logic [15:0] responded;
    longint first_cycle;
    longint last_response_cycle = -1;
    bit closed;
  endclass

  class sf_line;
    logic [1:0] state;
    logic [15:0] presence;
    int way = -1;
  endclass

  class sf_set;
    int index;
    sf_line lines[logic [45:0]];
    logic [6:0] plru;
    logic [6:0] plru_known = 7'h7f;
    bit poisoned;
    int ecc_kind[WAYS];
    logic [7:0] ecc_syndrome[WAYS];
    sf_request pending[$];
    sf_request holders[$];
    sf_victim victims[$];
    bit turbulent;

    function new(int index);
      this.index = index;
      plru = '0;
      for (int w = 0; w < WAYS; w++) begin
        ecc_kind[w] = 0;
        ecc_syndrome[w] = '0;
      end
    endfunction

    function logic [7:0] used_ways();
      logic [7:0] used;
      used = '0;
      foreach (lines[line]) begin
        if (lines[line].way >= 0) begin
          used[lines[line].way] = 1;
        end
      end
      return used;
    endfunction

    function int unknown_way_lines();
      int count;
      count = 0;
      foreach (lines[line]) begin
        if (lines[line].way < 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [6:0] path_nodes(int way);
      logic [6:0] nodes;
      int node;
      nodes = '0;
      node = 0;
      for (int level = 2; level >= 0; level--) begin
        nodes[node] = 1;
        node = 2 * node + 1 + ((way >> level) & 1);
      end
      return nodes;
    endfunction

    function logic [45:0] line_at(int way, output bit found);
      found = 0;
      foreach (lines[line]) begin
        if (lines[line].way == way) begin
          found = 1;
          return line;
        end
      end
      return '0;
    endfunction

    function void touch(int way, bit exact);
      if (way < 0 || !exact) begin
        plru_known = '0;
      end else begin
        plru = plru_touch(plru, way);
        plru_known |= path_nodes(way);
      end
    endfunction

    function void clear();
      lines.delete();
      plru = '0;
      plru_known = 7'h7f;
      poisoned = 0;
      for (int w = 0; w < WAYS; w++) begin
        ecc_kind[w] = 0;
        ecc_syndrome[w] = '0;
      end
      pending.delete();
      holders.delete();
      victims.delete();
      turbulent = 0;
    endfunction
  endclass

  // one expected RAS record, matched as a multiset
  class sf_record;
    logic [31:0] data;
    longint cycle;
    bit may_drop;
  endclass

  class sf_scoreboard;
    longint stamp;
    sf_set sets[SETS];
    sf_request by_tag[logic [7:0]];
    sf_request awaiting_ack[int];
    sf_request accepted_list[$];
    int next_id;
    bit line_busy[logic [45:0]];
    bit tag_busy[256];
    logic [7:0] next_tag;

    // agents' caches: 0 invalid, 1 shared, 2 unique
    int cache[AGENTS][logic [45:0]];

    // tracker entries seen at the pins
    int entries;
    int entry_kind[];
    sf_victim entry_victim[];

    // counters of the reference model
    longint model_lookups;
    longint model_updates;
    longint snoops_seen;
    longint victims_seen;
    longint model_corrected;
    longint model_uncorrected;
    longint requests_accepted;
    longint completions_seen;

    // control registers held by the model
    bit ctrl_event_enable;
    bit ctrl_corrected_report_enable = 1;
    bit ctrl_uncorrected_report_mask;
    logic [31:0] credit_limit = CREDIT_LIMIT_RESET;
    logic [31:0] credit_limit_before = CREDIT_LIMIT_RESET;
    longint credit_limit_taken = -8;
    sf_inject_rule inject_rule;
    longint accept_of_line[logic [45:0]];

    // RAS records
    sf_record expected_records[$];
    logic [31:0] early_records[$];
    longint records_raised;
    longint records_received;
    longint records_lost;
    longint records_masked;

    // acceptance times, for the throughput figures
    longint accept_log[$];
    int highest_entry;

    // latency figures
    int worst_snoop_latency;
    int worst_completion_latency;
    bit measure_latency;
    int exact_victims;
    int exact_ways;
    bit phase_seen[2];

    function new(int entries);
      this.entries = entries;
      entry_kind = new[entries];
      entry_victim = new[entries];
      for (int s = 0; s < SETS; s++) begin
        sets[s] = new(s);
      end
      for (int e = 0; e < entries; e++) begin
        entry_kind[e] = 0;
      end
      next_tag = 1;
      inject_rule = new();
    endfunction

    // pin cycle of the event that the next call reports
    function void at(longint when);
      stamp = when;
    endfunction

    // reset of the whole slice and of every agent around it
    function void core_reset();
      for (int s = 0; s < SETS; s++) begin
        sets[s].clear();
      end
      by_tag.delete();
      awaiting_ack.delete();
      accepted_list.delete();
      line_busy.delete();
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 0;
      end
      for (int a = 0; a < AGENTS; a++) begin
        cache[a].delete();
      end
      for (int e = 0; e < entries; e++) begin
        entry_kind[e] = 0;
      end
      model_lookups = 0;
      model_updates = 0;
      snoops_seen = 0;
      victims_seen = 0;
      model_corrected = 0;
      model_uncorrected = 0;
      ctrl_reset();
      credit_limit_reset();
      inject_rule.reset(stamp);
      expected_records.delete();
      early_records.delete();
      records_raised = 0;
      records_received = 0;
      records_lost = 0;
      records_masked = 0;
    endfunction

    // CTRL as reset leaves it
    function void ctrl_reset();
      ctrl_event_enable = 0;
      ctrl_corrected_report_enable = 1;
      ctrl_uncorrected_report_mask = 0;
    endfunction

    function logic [31:0] ctrl_value();
      return ctrl_word(ctrl_event_enable, ctrl_corrected_report_enable, ctrl_uncorrected_report_mask);
    endfunction

    // CREDIT_LIMIT as written at the pins, with the word it replaced
    function void credit_limit_reset();
      credit_limit = CREDIT_LIMIT_RESET;
      credit_limit_before = CREDIT_LIMIT_RESET;
      credit_limit_taken = -8;
    endfunction

    function void credit_limit_write(logic [31:0] data, logic [3:0] strobe, longint taken);
      credit_limit_before = credit_limit;
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          credit_limit[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      credit_limit_taken = taken;
      note($sformatf("CREDIT_LIMIT %h from edge %0d", credit_limit, taken));
    endfunction

    // A new limit counts for credits counted from the first clk_div2 edge after the write
    // is taken (edges 1) and for snoops that leave from the second (edges 2).
    function int lane_limit(int port, int lane, longint edge_cycle, int edges);
      logic [31:0] word;
      word = (edge_cycle >= credit_limit_taken + 2 * edges) ? credit_limit : credit_limit_before;
      return int'(word[4 * (2 * port + lane) +: 4]);
    endfunction

    // the record of an error that a lookup names, unless CTRL stops it
    function void expect_error_record(bit uncorrectable, int way, int set_index, logic [7:0] syndrome);
      logic [3:0] kind;
      kind = error_record_kind(uncorrectable, ctrl_corrected_report_enable, ctrl_uncorrected_report_mask);
      if (kind != 0) begin
        expect_record(ras_record(kind, way, set_index, syndrome, 8'h00));
      end else if (uncorrectable) begin
        records_masked++;
      end
    endfunction

    // requests from the home agent
    function logic [7:0] take_tag();
      for (int i = 0; i < 256; i++) begin
        logic [7:0] tag;
        tag = next_tag;
        next_tag++;
        if (!tag_busy[tag]) begin
          tag_busy[tag] = 1;
          return tag;
        end
      end
      fail("no free home agent tag");
      return 0;
    endfunction

    function bit is_busy(logic [45:0] line);
      return line_busy.exists(line);
    endfunction

    function void reserve(logic [45:0] line);
      line_busy[line] = 1;
    endfunction

    function logic [63:0] build(logic [3:0] opcode, logic [3:0] agent, logic [45:0] line);
      logic [7:0] tag;
      tag = take_tag();
      reserve(line);
      // the requester drops its copy before it sends an eviction
      if (opcode == OP_EVICT) begin
        cache[agent].delete(line);
      end
      // bits 63:62 are reserved and ignored by the slice
      return make_request(opcode, agent, line, tag) | {2'($urandom()), 62'd0};
    endfunction

    function void on_accept(logic [63:0] data);
      sf_request request;
      request = new();
      request.id = next_id++;
      request.data = data;
      request.tag = request_tag(data);
      request.line = request_line(data);
      request.set = line_set(request.line);
      request.agent = request_agent(data);
      request.opcode = request_opcode(data);
      request.accept_cycle = stamp;
      request.after_fatal = link_fatal;
      if (by_tag.exists(request.tag)) begin
        fail($sformatf("bench sent tag %0d twice", request.tag));
      end
      by_tag[request.tag] = request;
      sets[request.set].pending.push_back(request);
      accepted_list.push_back(request);
      accept_log.push_back(stamp);
      accept_of_line[request.line] = stamp;
      requests_accepted++;
      note($sformatf("accept tag %0d %s agent %0d line %h set %0d", request.tag, opcode_name(request.opcode), request.agent, request.line, request.set));
    endfunction

    // tracker entry bookkeeping: 1 request, 2 victim
    function void claim_entry(int entry, int kind, string what);
      if (entry >= entries) begin
        fail($sformatf("%s names tracker entry %0d of %0d", what, entry, entries));
        return;
      end
      // a victim retires on its last response, which the bench knows only once the model has its presence
      if (entry_kind[entry] == 2 && entry_victim[entry] != null) begin
        sf_victim owner;
        owner = entry_victim[entry];
        if (!owner.applied && owner.responded == owner.snooped) begin
          owner.closed = 1;
          entry_kind[entry] = 0;
        end
      end
      if (entry_kind[entry] != 0) begin
        fail($sformatf("%s uses tracker entry %0d while it is still in use", what, entry));
      end
      entry_kind[entry] = kind;
      if (entry > highest_entry) begin
        highest_entry = entry;
      end
    endfunction

    function void release_entry(int entry);
      if (entry < 0 || entry >= entries) begin
        return;
      end
      entry_kind[entry] = 0;
    endfunction

    // snoops at the north pins
    function sf_snoop on_snoop(int port, int lane, logic [79:0] data);
      sf_snoop snoop;
      logic [45:0] line;
      int agent;
      int entry;
      logic [1:0] opcode;
      logic [1:0] response;
      int state;

      snoops_seen++;
      line = data[45:0];
      agent = port * 4 + int'(data[47:46]);
      entry = int'(data[53:48]);
      opcode = data[55:54];
      snoop = new();
      snoop.port = port;
      snoop.lane = lane;
      snoop.agent = agent;
      snoop.data = data;
      snoop.cycle = stamp;

      if (data[79:69] != '0) begin
        fail($sformatf("snoop port %0d lane %0d has nonzero reserved bits %h", port, lane, data));
      end
      if (opcode == 2'd3) begin
        fail($sformatf("snoop port %0d lane %0d has reserved opcode", port, lane));
      end

      // a snoop never reaches a line whose grant is not yet acknowledged
      foreach (accepted_list[i]) begin
        sf_request other;
        other = accepted_list[i];
        // only an entry that holds its way (a hit or an allocation with status OK) keeps its line
        if (other.line == line && other.completed && !other.acked && !link_fatal
            && other.cpl_data[9:8] == STATUS_OK && (other.cpl_data[11:10] != GRANT_NONE || (other.processed && other.holds_way))) begin
          fail($sformatf("snoop of line %h to agent %0d while the grant of tag %0d (agent %0d) is not acknowledged", line, agent, other.tag, other.agent));
        end
      end

      // answer from the agent's cache
      state = cache[agent].exists(line) ? cache[agent][line] : 0;
      case (opcode)
        SNP_INVALIDATE: begin
          response = (state == 2) ? RSP_DATA : RSP_INVALID;
          cache[agent].delete(line);
        end
        SNP_TO_SHARED: begin
          response = (state == 2) ? RSP_DATA : ((state == 1) ? RSP_SHARED : RSP_INVALID);
          if (state == 2) begin
            cache[agent][line] = 1;
          end
        end
        default: begin
          response = (state == 2) ? RSP_DATA : ((state == 1) ? RSP_SHARED : RSP_INVALID);
        end
      endcase
      snoop.response = response;

      if (data[56]) begin
        observe_victim(snoop, line, entry);
      end else begin
        observe_request_snoop(snoop, line, entry);
      end
      note($sformatf("snoop port %0d lane %0d agent %0d line %h entry %0d opcode %0d victim %0d", port, lane, agent, line, entry, opcode, data[56]));
      return snoop;
    endfunction

    function void observe_request_snoop(sf_snoop snoop, logic [45:0] line, int entry);
      logic [7:0] tag;
      sf_request request;
      tag = snoop.data[68:61];
      if (!by_tag.exists(tag) || by_tag[tag].completed) begin
        if (!link_fatal) begin
          fail($sformatf("snoop for tag %0d with no open request", tag));
        end
        return;
      end
      request = by_tag[tag];
      if (request.line != line || request.agent != snoop.data[60:57]) begin
        fail($sformatf("snoop for tag %0d carries line %h agent %0d, the request has line %h agent %0d", tag, line, snoop.data[60:57], request.line, request.agent));
      end
      if (request.entry < 0) begin
        request.entry = entry;
        claim_entry(entry, 1, $sformatf("request tag %0d", tag));
      end else if (request.entry != entry) begin
        fail($sformatf("snoops of tag %0d name entries %0d and %0d", tag, request.entry, entry));
      end
      foreach (request.snoops[i]) begin
        if (request.snoops[i].agent == snoop.agent) begin
          fail($sformatf("tag %0d snooped agent %0d twice", tag, snoop.agent));
        end
      end
      request.snoops.push_back(snoop);
      request.responses_open++;
      if (measure_latency) begin
        int latency;
        int rank;
        longint first_edge;
        phase_seen[(request.accept_cycle - release_edge) % 2] = 1;
        latency = int'(snoop.cycle - request.accept_cycle);
        if (latency > worst_snoop_latency) begin
          worst_snoop_latency = latency;
        end

        // without contention a port loads the first two snoops at the first clk_div2 edge from
        // edge 5 on, and the third and fourth one clk_div2 cycle later
        rank = 0;
        foreach (request.snoops[i]) begin
          if (request.snoops[i].port == snoop.port) begin
            rank++;
          end
        end
        first_edge = request.accept_cycle + 5;
        if ((first_edge - release_edge) % 2 != 0) begin
          first_edge++;
        end
        if (snoop.cycle != first_edge + ((rank > 2) ? 2 : 0)) begin
          fail($sformatf("snoop %0d of tag %0d on port %0d left at edge %0d after acceptance, the pipeline gives %0d", rank, request.tag, snoop.port, latency, first_edge + ((rank > 2) ? 2 : 0) - request.accept_cycle));
        end
      end
    endfunction

    function void observe_victim(sf_snoop snoop, logic [45:0] line, int entry);
      sf_set set;
      sf_victim victim;
      set = sets[line_set(line)];
      if (snoop.data[55:54] != SNP_INVALIDATE || snoop.data[68:57] != '0) begin
        fail($sformatf("back-invalidation of line %h is not a plain SNP_INVALIDATE: %h", line, snoop.data));
      end
      foreach (set.victims[i]) begin
        if (set.victims[i].observed && !set.victims[i].closed && set.victims[i].line == line && set.victims[i].entry == entry) begin
          victim = set.victims[i];
        end
      end
      if (victim == null) begin
        foreach (set.victims[i]) begin
          if (victim == null && !set.victims[i].observed && set.victims[i].line == line) begin
            victim = set.victims[i];
          end
        end
        if (victim == null) begin
          victim = new();
          victim.set = set.index;
          victim.line = line;
          victim.snooped = '0;
          victim.responded = '0;
          victim.presence = '0;
          set.victims.push_back(victim);
        end
        victim.observed = 1;
        victim.entry = entry;
        victim.first_cycle = snoop.cycle;
        victims_seen++;
        claim_entry(entry, 2, $sformatf("back-invalidation of line %h", line));
        if (entry < entries) begin
          entry_victim[entry] = victim;
        end
      end
      if (victim.snooped[snoop.agent]) begin
        fail($sformatf("back-invalidation of line %h snooped agent %0d twice", line, snoop.agent));
      end
      victim.snooped[snoop.agent] = 1;
      if (victim.applied && !victim.presence[snoop.agent]) begin
        fail($sformatf("back-invalidation of line %h to agent %0d, presence was %h", line, snoop.agent, victim.presence));
      end
    endfunction

    // a response at the pins, sampled at a clk_div2 edge
    function void on_response(int port, int agent_local, int entry, logic [1:0] kind, sf_snoop snoop);
      snoop.responded = 1;
      if (snoop.data[56]) begin
        sf_set set;
        set = sets[line_set(snoop.data[45:0])];
        foreach (set.victims[i]) begin
          sf_victim victim;
          victim = set.victims[i];
          if (victim.observed && !victim.closed && victim.entry == entry && victim.line == snoop.data[45:0]) begin
            victim.responded[snoop.agent] = 1;
            victim.last_response_cycle = stamp;
            if (victim.applied && victim.responded == victim.presence) begin
              victim.closed = 1;
              release_entry(entry);
            end
          end
        end
      end else begin
        logic [7:0] tag;
        tag = snoop.data[68:61];
        if (by_tag.exists(tag)) begin
          sf_request request;
          request = by_tag[tag];
          request.responses_open--;
          if (kind == RSP_DATA) begin
            request.data_response = 1;
          end
          request.last_response_cycle = stamp;
        end
      end
    endfunction

    // completions at the west pins
    function sf_request on_completion(logic [31:0] data, longint valid_cycle);
      logic [7:0] tag;
      sf_request request;
      int entry;
      completions_seen++;
      tag = data[7:0];
      entry = int'(data[26:21]);
      if (!by_tag.exists(tag) || by_tag[tag].completed) begin
        fail($sformatf("completion %h names tag %0d with no open request", data, tag));
        return null;
      end
      request = by_tag[tag];
      request.completed = 1;
      request.cpl_cycle = stamp;
      request.cpl_data = data;
      if (data[31:27] != '0) begin
        fail($sformatf("completion %h has nonzero reserved bits", data));
      end
      if (data[20:17] != request.agent) begin
        fail($sformatf("completion of tag %0d names agent %0d, requested by %0d", tag, data[20:17], request.agent));
      end
      if (request.entry < 0) begin
        request.entry = entry;
        claim_entry(entry, 1, $sformatf("completion of tag %0d", tag));
      end else if (request.entry != entry) begin
        fail($sformatf("completion of tag %0d names entry %0d, its snoops named %0d", tag, entry, request.entry));
      end
      if (awaiting_ack.exists(entry)) begin
        fail($sformatf("completion of tag %0d reuses entry %0d that awaits an acknowledgement", tag, entry));
      end
      awaiting_ack[entry] = request;
      if (data[9:8] == STATUS_LINK_ERROR) begin
        if (!link_fatal) begin
          fail($sformatf("completion of tag %0d has status LINK_ERROR without a link reset", tag));
        end
        if (data[11:10] != GRANT_NONE) begin
          fail($sformatf("LINK_ERROR completion of tag %0d carries grant %0d", tag, data[11:10]));
        end
        if (int'(data[16:13]) < request.snoops.size()) begin
          fail($sformatf("LINK_ERROR completion of tag %0d counts %0d snoops, %0d were seen", tag, data[16:13], request.snoops.size()));
        end
      end else if (int'(data[16:13]) != request.snoops.size()) begin
        fail($sformatf("completion of tag %0d counts %0d snoops, %0d were seen", tag, data[16:13], request.snoops.size()));
      end
      if (request.responses_open != 0 && data[9:8] != STATUS_LINK_ERROR) begin
        fail($sformatf("completion of tag %0d before %0d of its responses", tag, request.responses_open));
      end
      if (data[9:8] != STATUS_LINK_ERROR && data[12] != request.data_response) begin
        fail($sformatf("completion of tag %0d has data bit %0d, responses say %0d", tag, data[12], request.data_response));
      end
      if (measure_latency && request.last_response_cycle >= 0) begin
        int latency;
        latency = int'(valid_cycle - request.last_response_cycle);
        if (latency > worst_completion_latency) begin
          worst_completion_latency = latency;
        end
        if (latency != 3) begin
          fail($sformatf("completion of tag %0d valid %0d cycles after its last response, the pipeline gives 3", tag, latency));
        end
      end else if (measure_latency && valid_cycle - request.accept_cycle != 7) begin
        fail($sformatf("completion of tag %0d without snoops valid at edge %0d after acceptance, the pipeline gives 7", tag, valid_cycle - request.accept_cycle));
      end
      note($sformatf("completion tag %0d entry %0d status %0d grant %0d snoops %0d", tag, entry, data[9:8], data[11:10], data[16:13]));
      tag_busy[tag] = 0;
      by_tag.delete(tag);
      process_sets();
      return request;
    endfunction

    // the requester receives its grant
    function void deliver(sf_request request);
      logic [1:0] grant;
      request.delivered = 1;
      grant = request.cpl_data[11:10];
      if (request.cpl_data[9:8] == STATUS_OK) begin
        if (grant == GRANT_UNIQUE) begin
          cache[request.agent][request.line] = 2;
        end else if (grant == GRANT_SHARED) begin
          cache[request.agent][request.line] = 1;
        end
      end
      if (!link_fatal) begin
        check_line(request.line, 1);
      end
    endfunction

    function void on_ack(int entry);
      sf_request request;
      if (!awaiting_ack.exists(entry)) begin
        return;
      end
      request = awaiting_ack[entry];
      awaiting_ack.delete(entry);
      request.acked = 1;
      request.ack_cycle = stamp;
      line_busy.delete(request.line);
      release_entry(entry);
    endfunction

    // single owner and presence of one line
    function void check_line(logic [45:0] line, bit use_model);
      int owners;
      int holders;
      sf_set set;
      logic [15:0] presence;
      bit current;
      owners = 0;
      holders = 0;
      presence = '0;
      for (int a = 0; a < AGENTS; a++) begin
        if (cache[a].exists(line)) begin
          holders++;
          presence[a] = 1;
          if (cache[a][line] == 2) begin
            owners++;
          end
        end
      end
      if (owners > 1 || (owners == 1 && holders > 1)) begin
        fail($sformatf("line %h has %0d owners among %0d holders (%h)", line, owners, holders, presence));
      end
      if (!use_model) begin
        return;
      end
      set = sets[line_set(line)];
      current = 1;
      foreach (set.pending[i]) begin
        if (set.pending[i].line == line) begin
          current = 0;
        end
      end
      foreach (set.victims[i]) begin
        if (set.victims[i].line == line && !set.victims[i].applied) begin
          current = 0;
        end
      end
      if (!current || set.poisoned) begin
        return;
      end
      if (presence != '0) begin
        if (!set.lines.exists(line)) begin
          fail($sformatf("agents %h hold line %h that the directory does not track", presence, line));
        end else if ((presence & ~set.lines[line].presence) != '0) begin
          fail($sformatf("agents %h hold line %h, presence vector is %h", presence, line, set.lines[line].presence));
        end
      end
    endfunction

    // reference model: lookups in acceptance order per set
    function void process_sets();
      for (int s = 0; s < SETS; s++) begin
        process_set(sets[s]);
      end
    endfunction

    function void process_set(sf_set set);
      while (set.pending.size() > 0) begin
        sf_request request;
        request = set.pending[0];
        if (!request.completed) begin
          return;
        end
        if (!process_request(set, request)) begin
          return;
        end
        void'(set.pending.pop_front());
      end
    endfunction

    function void apply_victim(sf_set set, sf_victim victim);
      sf_line entry_line;
      victim.applied = 1;
      if (!set.lines.exists(victim.line)) begin
        fail($sformatf("back-invalidation of line %h, which set %0d does not hold", victim.line, set.index));
        victim.presence = victim.snooped;
      end else begin
        entry_line = set.lines[victim.line];
        victim.presence = entry_line.presence;
        if (entry_line.presence == '0) begin
          fail($sformatf("victim line %h has an empty presence vector", victim.line));
        end
        set.lines.delete(victim.line);
      end
      if ((victim.snooped & ~victim.presence) != '0) begin
        fail($sformatf("back-invalidation of line %h snooped %h, presence was %h", victim.line, victim.snooped, victim.presence));
      end
      if (victim.observed && victim.responded == victim.presence) begin
        victim.closed = 1;
        release_entry(victim.entry);
      end
    endfunction

    function bit set_quiet(sf_set set, sf_request request);
      foreach (accepted_list[i]) begin
        sf_request other;
        other = accepted_list[i];
        if (other.set == set.index && other != request && other.accept_cycle <= request.accept_cycle
            && (!other.acked || other.ack_cycle + 4 >= request.accept_cycle)) begin
          return 0;
        end
      end
      foreach (set.victims[i]) begin
        if (!set.victims[i].closed) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // returns 0 while the set has to wait for a back-invalidation
    function bit process_request(sf_set set, sf_request request);
      sf_line entry_line;
      outcome_t outcome;
      bit hit;
      logic [1:0] state;
      logic [15:0] presence;
      logic [31:0] expected;
      int error_way;
      int way;
      bit double_flip;
      int bit_index;

      if (request.after_fatal || link_fatal) begin
        request.processed = 1;
        return 1;
      end

      // a set left alone since the last replay orders its lookups by acceptance again
      if (set.turbulent && set_quiet(set, request)) begin
        set.turbulent = 0;
      end

      // an eviction seen before this completion came before this lookup
      foreach (set.victims[i]) begin
        sf_victim victim;
        victim = set.victims[i];
        if (victim.line == request.line && victim.observed && !victim.applied && victim.first_cycle < request.cpl_cycle) begin
          apply_victim(set, victim);
        end
      end

      // A request whose line a lookup ahead evicts may be replayed, so later lookups can pass it.
      // A request that completed before the first back-invalidation left never met that victim.
      foreach (set.victims[i]) begin
        sf_victim victim;
        victim = set.victims[i];
        if (victim.line == request.line && (!victim.observed || victim.first_cycle + 8 > request.accept_cycle)
            && !(victim.observed && request.cpl_cycle < victim.first_cycle)) begin
          set.turbulent = 1;
        end
      end

      // a lookup reads all eight ways: an uncorrectable way is named first, then the lowest
      error_way = -1;
      if (!set.poisoned && request.opcode <= OP_EVICT) begin
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (set.ecc_kind[w] == 1 && (error_way < 0 || set.ecc_kind[error_way] == 1)) begin
            error_way = w;
          end
        end
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (set.ecc_kind[w] == 2) begin
            error_way = w;
          end
        end
      end

      // reserved opcodes check nothing
      if (request.opcode > OP_EVICT) begin
        model_lookups++;
        expected = '0;
        expected[7:0] = request.tag;
        expected[9:8] = STATUS_OPCODE_ERROR;
        expected[20:17] = request.agent;
        compare_completion(request, expected, '0, SNP_INVALIDATE);
        request.processed = 1;
        return 1;
      end

      expected = '0;
      expected[7:0] = request.tag;
      expected[20:17] = request.agent;

      // poisoned set, or poisoned by this lookup
      if (set.poisoned || (error_way >= 0 && set.ecc_kind[error_way] == 2)) begin
        model_lookups++;
        if (!set.poisoned) begin
          model_uncorrected++;
          expect_error_record(1, error_way, set.index, set.ecc_syndrome[error_way]);
          set.poisoned = 1;
        end
        expected[9:8] = STATUS_POISON;
        compare_completion(request, expected, '0, SNP_INVALIDATE);
        request.processed = 1;
        return 1;
      end

      hit = set.lines.exists(request.line);
      state = hit ? set.lines[request.line].state : STATE_INVALID;
      presence = hit ? set.lines[request.line].presence : '0;
      outcome = decide(request.opcode, request.agent, hit, state, presence);

      way = -1;
      if (outcome.status == STATUS_OK && outcome.allocate) begin
        if (!allocate(set, request, way)) begin
          return 0;
        end
      end

      model_lookups++;
      if (error_way >= 0) begin
        model_corrected++;
        expect_error_record(0, error_way, set.index, set.ecc_syndrome[error_way]);
        set.ecc_kind[error_way] = 0;
      end

      expected[9:8] = outcome.status;
      expected[11:10] = outcome.grant;
      expected[16:13] = 4'(popcount16(outcome.snoop_mask));
      compare_completion(request, expected, outcome.snoop_mask, outcome.snoop_opcode);
      request.outcome = outcome;
      request.processed = 1;
      if (outcome.status != STATUS_OK) begin
        return 1;
      end

      if (outcome.allocate) begin
        entry_line = new();
        entry_line.way = way;
        set.lines[request.line] = entry_line;
      end else if (hit) begin
        entry_line = set.lines[request.line];
      end

      if (outcome.allocate || hit) begin
        note($sformatf("set %0d: tag %0d %s way %0d", set.index, request.tag, outcome.allocate ? "allocates" : "hits", entry_line.way));
        entry_line.state = outcome.new_state;
        entry_line.presence = outcome.new_presence;
        request.way = entry_line.way;
        set.touch(entry_line.way, !set.turbulent);
        if (outcome.new_state == STATE_INVALID) begin
          set.lines.delete(request.line);
        end
      end

      if (outcome.write) begin
        model_updates++;
        if (inject_rule.take(request.accept_cycle + INJECT_D3_AFTER_ACCEPT, set.index, double_flip, bit_index)) begin
          note($sformatf("set %0d: tag %0d takes the injection of bit %0d%s", set.index, request.tag, bit_index, double_flip ? " and the next" : ""));
          if (request.way < 0) begin
            fail("error injection went into a way that the bench cannot name");
          end else begin
            set.ecc_kind[request.way] = double_flip ? 2 : 1;
            set.ecc_syndrome[request.way] = flip_syndrome(bit_index, double_flip);
          end
        end
      end

      if (outcome.holds_way) begin
        request.holds_way = 1;
        set.holders.push_back(request);
      end
      return 1;
    endfunction

    // way choice for a lookup that allocates; returns 0 to wait for a back-invalidation
    function bit allocate(sf_set set, sf_request request, output int way);
      logic [7:0] used;
      logic [7:0] held_sure;
      logic [7:0] held_maybe;
      bit unknown_holder;
      int unknown_lines;
      int count;
      bit exact;
      longint lookup_low;
      longint lookup_high;

      lookup_low = request.accept_cycle + LOOKUP_AFTER_ACCEPT;
      lookup_high = request.cpl_cycle - COMPLETION_AFTER_LOOKUP;
      used = set.used_ways();
      unknown_lines = set.unknown_way_lines();
      count = set.lines.num();
      held_sure = '0;
      held_maybe = '0;
      unknown_holder = 0;
      way = -1;

      // ways that live entries hold, sure or possibly live at this lookup
      for (int i = set.holders.size() - 1; i >= 0; i--) begin
        sf_request holder;
        holder = set.holders[i];
        if (holder.acked && holder.ack_cycle < lookup_low) begin
          set.holders.delete(i);
          continue;
        end
        if (holder.way < 0) begin
          unknown_holder = 1;
        end
        if (holder.way >= 0) begin
          if (!holder.acked || holder.ack_cycle > lookup_high) begin
            held_sure[holder.way] = 1;
          end else begin
            held_maybe[holder.way] = 1;
          end
        end
      end
      held_maybe &= ~held_sure;

      if (held_sure == 8'hff) begin
        // every way held: the lookup is replayed and takes a way later
        set.turbulent = 1;
      end

      // an entry that retires close to this lookup may or may not exclude its way; the way is
      // named only when every such combination leads to the same choice
      exact = !set.turbulent && unknown_lines == 0 && !unknown_holder && popcount16(16'(held_maybe)) <= 4;
      if (exact) begin
        int chosen;
        chosen = -2;
        for (int subset = 0; subset < 256; subset++) begin
          logic [7:0] excluded;
          logic [7:0] free;
          logic [7:0] eligible;
          int candidate;
          if ((8'(subset) & ~held_maybe) != '0) begin
            continue;
          end
          excluded = held_sure | 8'(subset);
          free = ~used & ~excluded;
          eligible = used & ~excluded;
          candidate = -1;
          if (free != '0) begin
            for (int w = WAYS - 1; w >= 0; w--) begin
              if (free[w]) begin
                candidate = w;
              end
            end
          end else if (eligible != '0 && (plru_path(set.plru, eligible) & ~set.plru_known) == '0) begin
            candidate = plru_victim(set.plru, eligible);
          end
          if (candidate < 0 || (chosen != -2 && candidate != chosen)) begin
            exact = 0;
          end
          chosen = candidate;
        end
        if (exact) begin
          way = chosen;
        end
      end

      if (exact && !used[way]) begin
        exact_ways++;
        return 1;
      end

      if (exact) begin
        bit found;
        logic [45:0] victim_line;
        sf_victim victim;
        victim_line = set.line_at(way, found);
        foreach (set.victims[i]) begin
          if (victim == null && !set.victims[i].applied && set.victims[i].line == victim_line) begin
            victim = set.victims[i];
          end
        end
        if (victim == null) begin
          victim = new();
          victim.set = set.index;
          victim.line = victim_line;
          victim.snooped = '0;
          victim.responded = '0;
          set.victims.push_back(victim);
        end
        victim.attributed = 1;
        apply_victim(set, victim);
        exact_victims++;
        note($sformatf("set %0d: the model names the victim, line %h in way %0d, for tag %0d (used %b held %b maybe %b plru %b known %b)", set.index, victim_line, way, request.tag, used, held_sure, held_maybe, set.plru, set.plru_known));
        return 1;
      end
      way = -1;

      // the bench cannot name the way: evictions seen before this completion make room first,
      // unless a request for that line still has to be settled as a hit
      foreach (set.victims[i]) begin
        sf_victim victim;
        bit safe;
        victim = set.victims[i];
        if (victim.observed && !victim.applied && victim.first_cycle < request.cpl_cycle) begin
          safe = 1;
          foreach (set.pending[k]) begin
            if (set.pending[k] != request && set.pending[k].line == victim.line
                && set.pending[k].completed && set.pending[k].cpl_cycle < victim.first_cycle) begin
              safe = 0;
            end
          end
          if (safe) begin
            apply_victim(set, victim);
          end
        end
      end
      used = set.used_ways();
      unknown_lines = set.unknown_way_lines();
      count = set.lines.num();
      if (count < WAYS) begin
        logic [7:0] free;
        free = ~used;
        if (unknown_lines == 0 && free != '0 && (free & (free - 1)) == '0) begin
          for (int w = 0; w < WAYS; w++) begin
            if (free[w]) begin
              way = w;
            end
          end
        end
        set.plru_known = '0;
        return 1;
      end
      foreach (set.victims[i]) begin
        sf_victim victim;
        victim = set.victims[i];
        if (victim.observed && !victim.applied && victim.first_cycle >= request.accept_cycle) begin
          if (set.lines.exists(victim.line)) begin
            way = set.lines[victim.line].way;
            if (way >= 0 && held_sure[way]) begin
              fail($sformatf("victim line %h sits in way %0d, which a live entry holds", victim.line, way));
            end
          end
          victim.attributed = 1;
          apply_victim(set, victim);
          set.plru_known = '0;
          return 1;
        end
      end
      return 0;
    endfunction

    function void compare_completion(sf_request request, logic [31:0] expected, logic [15:0] mask, logic [1:0] snoop_opcode);
      logic [31:0] seen;
      logic [31:0] compare_mask;
      logic [15:0] snooped;
      seen = request.cpl_data;
      compare_mask = 32'h001f_0fff;
      compare_mask[12] = 0;
      if ((seen & compare_mask) != (expected & compare_mask)) begin
        fail($sformatf("completion of tag %0d (%s agent %0d line %h) is %h, model expects %h (status %0d grant %0d snoops %0d)", request.tag, opcode_name(request.opcode), request.agent, request.line, seen & compare_mask, expected & compare_mask, expected[9:8], expected[11:10], expected[16:13]));
      end
      snooped = '0;
      foreach (request.snoops[i]) begin
        snooped[request.snoops[i].agent] = 1;
        if (request.snoops[i].data[55:54] != snoop_opcode) begin
          fail($sformatf("snoop of tag %0d to agent %0d has opcode %0d, model expects %0d", request.tag, request.snoops[i].agent, request.snoops[i].data[55:54], snoop_opcode));
        end
      end
      if (snooped != mask) begin
        fail($sformatf("tag %0d (%s agent %0d line %h) snooped agents %h, model expects %h", request.tag, opcode_name(request.opcode), request.agent, request.line, snooped, mask));
      end
    endfunction

    // RAS records
    function void expect_record(logic [31:0] data);
      sf_record record;
      foreach (early_records[i]) begin
        if (early_records[i] == data) begin
          early_records.delete(i);
          records_raised++;
          return;
        end
      end
      record = new();
      record.data = data;
      record.cycle = stamp;
      record.may_drop = !div4_active;
      expected_records.push_back(record);
      note($sformatf("RAS record %h expected", data));
      records_raised++;
    endfunction

    function void on_record(logic [31:0] data);
      records_received++;
      note($sformatf("RAS record %h", data));
      foreach (expected_records[i]) begin
        if (expected_records[i].data == data) begin
          check_record_order(expected_records[i]);
          expected_records.delete(i);
          return;
        end
      end
      // the model may settle the lookup behind a record after the record has arrived
      early_records.push_back(data);
    endfunction

    // records leave in the order in which they were raised; the bench knows that order for the
    // records of its own making (link, lost response and protocol records)
    function void check_record_order(sf_record record);
      if (record.data[3:0] < RAS_LINK_FATAL || record.data[3:0] > RAS_PROTOCOL) begin
        return;
      end
      foreach (expected_records[i]) begin
        sf_record older;
        older = expected_records[i];
        if (older != record && !older.may_drop && older.cycle + 3 < record.cycle
            && older.data[3:0] >= RAS_LINK_FATAL && older.data[3:0] <= RAS_PROTOCOL) begin
          fail($sformatf("RAS record %h arrived before %h, which was raised earlier", record.data, older.data));
        end
      end
    endfunction

    function void check_early_records(string where);
      foreach (early_records[i]) begin
        fail($sformatf("%s: unexpected RAS record %h (kind %0d)", where, early_records[i], early_records[i][3:0]));
      end
      early_records.delete();
    endfunction

    // every outstanding item settled, called when the slice is idle
    function void quiesce(string where);
      process_sets();
      for (int s = 0; s < SETS; s++) begin
        sf_set set;
        set = sets[s];
        if (set.pending.size() > 0) begin
          fail($sformatf("%s: set %0d has %0d requests the model could not settle (head tag %0d completed %0d)", where, s, set.pending.size(), set.pending[0].tag, set.pending[0].completed));
          set.pending.delete();
        end
        for (int i = set.victims.size() - 1; i >= 0; i--) begin
          sf_victim victim;
          victim = set.victims[i];
          if (!victim.observed) begin
            fail($sformatf("%s: predicted eviction of line %h in set %0d never came", where, victim.line, s));
          end else if (!victim.applied) begin
            apply_victim(set, victim);
          end
          if (victim.observed && victim.snooped != victim.presence) begin
            fail($sformatf("%s: back-invalidation of line %h snooped %h, presence was %h", where, victim.line, victim.snooped, victim.presence));
          end
          if (victim.observed && victim.responded != victim.snooped) begin
            fail($sformatf("%s: back-invalidation of line %h still waits for responses", where, victim.line));
          end
          if (victim.observed && victim.entry >= 0 && victim.entry < entries && entry_kind[victim.entry] == 2) begin
            release_entry(victim.entry);
          end
          set.victims.delete(i);
        end
        set.holders.delete();
        set.turbulent = 0;
      end
      if (by_tag.num() != 0) begin
        fail($sformatf("%s: %0d requests were never completed", where, by_tag.num()));
      end
      if (awaiting_ack.num() != 0) begin
        fail($sformatf("%s: %0d completions were never acknowledged", where, awaiting_ack.num()));
      end
      accepted_list.delete();
      for (int a = 0; a < AGENTS; a++) begin
        foreach (cache[a][line]) begin
          check_line(line, 1);
        end
      end
    endfunction

    function bit idle();
      return by_tag.num() == 0 && awaiting_ack.num() == 0;
    endfunction

    // the model has settled every request for this line
    function bit line_current(logic [45:0] line);
      sf_set set;
      set = sets[line_set(line)];
      foreach (set.pending[i]) begin
        if (set.pending[i].line == line) begin
          return 0;
        end
      end
      foreach (set.victims[i]) begin
        if (set.victims[i].line == line && !set.victims[i].applied) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // line state for the generators
    function bit present(logic [45:0] line, output logic [1:0] state, output logic [15:0] presence);
      sf_set set;
      set = sets[line_set(line)];
      state = STATE_INVALID;
      presence = '0;
      if (!set.lines.exists(line)) begin
        return 0;
      end
      state = set.lines[line].state;
      presence = set.lines[line].presence;
      return 1;
    endfunction

    function int agent_state(int agent, logic [45:0] line);
      return cache[agent].exists(line) ? cache[agent][line] : 0;
    endfunction

    function void flush_set(int set_index);
      for (int a = 0; a < AGENTS; a++) begin
        logic [45:0] drop[$];
        foreach (cache[a][line]) begin
          if (line_set(line) == set_index) begin
            drop.push_back(line);
          end
        end
        foreach (drop[i]) begin
          cache[a].delete(drop[i]);
        end
      end
    endfunction

    function void clear_poison(int set_index);
      sets[set_index].lines.delete();
      sets[set_index].poisoned = 0;
      sets[set_index].plru_known = '0;
      for (int w = 0; w < WAYS; w++) begin
        sets[set_index].ecc_kind[w] = 0;
      end
      if (ctrl_event_enable) begin
        expect_record(ras_record(RAS_POISON_CLEARED, 0, set_index, 8'h00, 8'h00));
      end
    endfunction

    function logic [31:0] poison_word(int word);
      logic [31:0] value;
      for (int i = 0; i < 32; i++) begin
        value[i] = sets[32 * word + i].poisoned;
      end
      return value;
    endfunction

    function bit poison_any();
      for (int s = 0; s < SETS; s++) begin
        if (sets[s].poisoned) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  sf_scoreboard board;

endpackage
