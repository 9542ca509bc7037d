`timescale 1ns / 1ps

module sf_core_tb;
  import sf_pkg::*;

  parameter int ENTRIES = 32;
  localparam int GRANT_DELAY = 6;
  localparam int ACK_DELAY = 3;

  // clocks, phase and resets
  logic clk;
  logic clk_div2;
  longint tick;
  int div2_phase_select;
  logic core_reset;
  logic div2_in_reset;
  logic div4_in_reset;
  logic div2_reset;
  logic link_reset_start;
  logic div2_last;
  logic div4_last;

  // home agent
  logic ha_req_valid;
  logic ha_req_ready;
  logic [63:0] ha_req_data;
  logic ha_cpl_valid;
  logic ha_cpl_ready;
  logic [31:0] ha_cpl_data;
  logic ha_ack_valid;
  logic [5:0] ha_ack_entry;

  // port units
  logic [PORTS-1:0][LANES-1:0] offer_valid;
  logic [PORTS-1:0][LANES-1:0][SNOOP_BITS-1:0] offer_data;
  logic [PORTS-1:0][LANES-1:0] credit_available;
  logic [PORTS-1:0][LANES-1:0] credit_overflow;
  logic [PORTS-1:0][LANES-1:0] rsp_valid;
  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] rsp_entry;
  logic [PORTS-1:0][LANES-1:0][1:0] rsp_agent;
  logic [PORTS-1:0][LANES-1:0][1:0] rsp_kind;
  logic [PORTS-1:0][LANES-1:0] pin_snoop_valid;
  logic [PORTS-1:0][LANES-1:0][SNOOP_BITS-1:0] pin_snoop_data;
  logic [PORTS-1:0][LANES-1:0] pin_credit;
  logic [PORTS-1:0][LANES-1:0] pin_response_valid;
  logic [PORTS-1:0][LANES-1:0][RESPONSE_BITS-1:0] pin_response_data;

  // registers and records
  logic [11:2] csr_read_address;
  logic [31:0] csr_read_data;
  logic record_valid;
  logic [31:0] record_data;
  logic inject_used;
  logic poison_clear_done;
  logic status_init_done;
  logic status_link_fatal;
  logic status_poison_any;
  logic [5:0] status_occupancy;

  sf_core #(
    .TRACKER_ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .scan_mode(1'b0),
    .core_reset(core_reset),
    .div2_in_reset(div2_in_reset),
    .div4_in_reset(div4_in_reset),
    .link_reset_start(link_reset_start),
    .div2_last(div2_last),
    .div4_last(div4_last),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry),
    .offer_valid(offer_valid),
    .offer_data(offer_data),
    .credit_available(credit_available),
    .credit_overflow(credit_overflow),
    .rsp_valid(rsp_valid),
    .rsp_entry(rsp_entry),
    .rsp_agent(rsp_agent),
    .rsp_kind(rsp_kind),
    .csr_read_address(csr_read_address),
    .csr_read_data(csr_read_data),
    .ctrl_event_enable(1'b1),
    .ctrl_corrected_report_enable(1'b1),
    .inject_arm(1'b0),
    .inject_double(1'b0),
    .inject_bit(6'd0),
    .inject_used(inject_used),
    .poison_clear_request(1'b0),
    .poison_clear_set(8'd0),
    .poison_clear_done(poison_clear_done),
    .status_init_done(status_init_done),
    .status_link_fatal(status_link_fatal),
    .status_poison_any(status_poison_any),
    .status_occupancy(status_occupancy),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(1'b1)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sf_port u_port (
      .clk(clk_div2),
      .div2_reset(div2_reset),
      .snoop_valid(pin_snoop_valid[port]),
      .snoop_data(pin_snoop_data[port]),
      .snoop_credit(pin_credit[port]),
      .response_valid(pin_response_valid[port]),
      .response_data(pin_response_data[port]),
      .offer_valid(offer_valid[port]),
      .offer_data(offer_data[port]),
      .credit_available(credit_available[port]),
      .credit_overflow(credit_overflow[port]),
      .rsp_valid(rsp_valid[port]),
      .rsp_entry(rsp_entry[port]),
      .rsp_agent(rsp_agent[port]),
      .rsp_kind(rsp_kind[port]),
      .credit_limit({4'd8, 4'd8})
    );
  end

  initial begin
    clk = 0;
    clk_div2 = 0;
    tick = 0;
    forever begin
      #5;
      tick = tick + 1;
      clk = 1;
      #5;
      clk = 0;
    end
  end

  // clk_div2 comes from a register on clk, as from the divider flop, so that it
  // rises a delta after clk as it does at the top level without delays
  always @(posedge clk) begin
    clk_div2 <= tick % 2 == longint'(div2_phase_select);
  end

  // a cycle ends on a clk_div2 edge when the next tick has the selected parity
  always @(posedge clk) begin
    div2_last <= (tick + 1) % 2 == longint'(div2_phase_select);
    div4_last <= (tick + 1) % 4 == longint'(div2_phase_select);
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at tick %0d: %s", tick, message);
  endtask

  // clk_div2 domain reset follows the core reset and a link reset request
  logic link_reset_request;

  always @(posedge clk_div2) begin
    div2_reset <= core_reset || link_reset_request;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      div2_in_reset <= 1'b1;
    end else if (div2_last) begin
      div2_in_reset <= core_reset || link_reset_request;
    end
    div4_in_reset <= core_reset;
  end

  // remote caches: 0 none, 1 shared, 2 unique
  int cache[AGENTS][longint];
  bit hold_agent[AGENTS];
  int round_trip;

  function automatic int cache_state(int agent, longint line);
    if (cache[agent].exists(line)) begin
      return cache[agent][line];
    end
    return 0;
  endfunction

  // link partners
  typedef struct {
    longint due;
    int agent;
    int entry;
    int tag;
    int kind;
  } response_t;

  response_t responses[PORTS][$];
  int credit_owed[PORTS][LANES];
  longint phase_latency_worst[2];
  longint request_accept_tick[256];
  longint last_response_tick[ENTRIES];
  longint completion_latency_worst;
  int snoops_seen;

  // snoops of each request seen at the pins, and its first data response
  int pin_snoops[256];
  longint data_sampled_tick[256];
  longint fatal_tick;

  // every snoop stays on its lane for one clk_div2 cycle, the port unit's
  // clearing included, so each is seen once at the following edge
  always @(posedge clk_div2) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pin_snoop_valid[port][lane] && !pin_snoop_data[port][lane][56]) begin
          pin_snoops[int'(pin_snoop_data[port][lane][68:61])]++;
        end
      end
    end
  end

  always @(posedge clk_div2) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pin_credit[port][lane] <= 1'b0;
        if (div2_reset) begin
          credit_owed[port][lane] = 8;
        end else if (credit_owed[port][lane] > 0) begin
          pin_credit[port][lane] <= 1'b1;
          credit_owed[port][lane]--;
        end
        if (pin_snoop_valid[port][lane] && !div2_reset) begin
          logic [79:0] snoop;
          longint line;
          int agent;
          int opcode;
          int entry;
          int tag;
          int had;
          int kind;
          response_t response;
          snoop = pin_snoop_data[port][lane];
          line = longint'(snoop[45:0]);
          agent = port * 4 + int'(snoop[47:46]);
          entry = int'(snoop[53:48]);
          opcode = int'(snoop[55:54]);
          tag = int'(snoop[68:61]);
          snoops_seen++;
          if (snoop[79:69] != 0) begin
            fail("snoop upper bits not zero");
          end
          if (!snoop[56]) begin
            int parity;
            parity = int'((request_accept_tick[tag] + longint'(div2_phase_select)) % 2);
            if (tick - 2 - request_accept_tick[tag] > phase_latency_worst[parity]) begin
              phase_latency_worst[parity] = tick - 2 - request_accept_tick[tag];
            end
          end
          had = cache_state(agent, line);
          kind = int'(RSP_INVALID);
          case (opcode)
            0: begin
              cache[agent][line] = 0;
              kind = had == 2 ? int'(RSP_DATA) : int'(RSP_INVALID);
            end
            1: begin
              if (had == 2) begin
                cache[agent][line] = 1;
                kind = int'(RSP_DATA);
              end else if (had == 1) begin
                kind = int'(RSP_SHARED);
              end
            end
            default: begin
              kind = had == 2 ? int'(RSP_DATA) : int'(RSP_INVALID);
            end
          endcase
          credit_owed[port][lane]++;
          response.due = tick + longint'(round_trip);
          response.agent = agent;
          response.entry = entry;
          response.tag = snoop[56] ? -1 : tag;
          response.kind = kind;
          responses[port].push_back(response);
        end
      end
      pin_response_valid[port] <= '0;
      begin
        int sent;
        sent = 0;
        for (int index = 0; index < responses[port].size() && sent < LANES; index++) begin
          if (responses[port][index].due <= tick && !hold_agent[responses[port][index].agent]) begin
            pin_response_valid[port][sent] <= 1'b1;
            pin_response_data[port][sent] <= {14'd0, 2'(responses[port][index].kind),
              2'(responses[port][index].agent % 4), 6'(responses[port][index].entry)};
            last_response_tick[responses[port][index].entry] = tick + 2;
            if (responses[port][index].kind == int'(RSP_DATA) && responses[port][index].tag >= 0
                && data_sampled_tick[responses[port][index].tag] < 0) begin
              data_sampled_tick[responses[port][index].tag] = tick + 2;
            end
            responses[port].delete(index);
            index--;
            sent++;
          end
        end
      end
    end
  end

  // home agent
  typedef struct {
    longint line;
    int agent;
    int opcode;
  } request_t;

  request_t pending[$];
  bit line_busy[longint];
  bit tag_busy[256];
  request_t outstanding[256];
  int next_tag;
  int accepted;
  int completed;
  int link_errors;
  bit cpl_hold;
  bit cpl_steady;
  int ack_hold;

  typedef struct {
    longint due;
    int entry;
    int tag;
  } ack_t;

  ack_t grants[$];
  ack_t acks[$];

  function automatic longint make_line(int set, int tag_bits);
    return (longint'(tag_bits) << 13) | (longint'(set) << 5);
  endfunction

  task automatic send(input longint line, input int agent, input int opcode);
    request_t request;
    request.line = line;
    request.agent = agent;
    request.opcode = opcode;
    pending.push_back(request);
  endtask

  logic [63:0] offered_request;
  int offered_tag;
  bit offered;

  always @(posedge clk) begin
    if (core_reset) begin
      ha_req_valid <= 1'b0;
      offered = 0;
    end else begin
      if (ha_req_valid && ha_req_ready) begin
        request_accept_tick[offered_tag] = tick;
        accepted++;
        offered = 0;
      end
      if (!offered) begin
        for (int index = 0; index < pending.size(); index++) begin
          if (!line_busy.exists(pending[index].line) && !tag_busy[next_tag]) begin
            request_t request;
            request = pending[index];
            pending.delete(index);
            if (request.opcode == int'(OP_EVICT)) begin
              cache[request.agent][request.line] = 0;
            end
            line_busy[request.line] = 1;
            tag_busy[next_tag] = 1;
            outstanding[next_tag] = request;
            offered_tag = next_tag;
            pin_snoops[next_tag] = 0;
            data_sampled_tick[next_tag] = -1;
            offered_request = {2'd0, 4'(request.opcode), 4'(request.agent), 46'(request.line), 8'(next_tag)};
            next_tag = (next_tag + 1) % 256;
            offered = 1;
            break;
          end
        end
      end
      ha_req_valid <= offered;
      ha_req_data <= offered_request;
    end
  end

  // completions, grant delivery and acknowledgement
  always @(posedge clk) begin
    ha_cpl_ready <= !cpl_hold && (cpl_steady || $urandom % 8 != 0);
    ha_ack_valid <= 1'b0;
    if (ha_cpl_valid && ha_cpl_ready && !core_reset) begin
      int tag;
      int entry;
      ack_t grant;
      tag = int'(ha_cpl_data[7:0]);
      entry = int'(ha_cpl_data[26:21]);
      completed++;
      if (!tag_busy[tag]) begin
        fail($sformatf("completion for unknown tag %0d", tag));
      end
      if (ha_cpl_data[31:27] != 0) begin
        fail("completion upper bits not zero");
      end
      if (int'(ha_cpl_data[20:17]) != outstanding[tag].agent) begin
        fail($sformatf("completion agent %0d, expected %0d", ha_cpl_data[20:17], outstanding[tag].agent));
      end
      if (int'(ha_cpl_data[16:13]) != pin_snoops[tag]) begin
        fail($sformatf("completion of tag %0d status %0d counts %0d snoops, %0d left at the pins",
          tag, ha_cpl_data[9:8], ha_cpl_data[16:13], pin_snoops[tag]));
      end
      if (ha_cpl_data[9:8] == STATUS_LINK_ERROR) begin
        link_errors++;
        if (ha_cpl_data[11:10] != GRANT_NONE) begin
          fail($sformatf("LINK_ERROR completion of tag %0d with a grant", tag));
        end
        // a response sampled within two cycles of the fault may be taken or dropped
        if (ha_cpl_data[12] && data_sampled_tick[tag] < 0) begin
          fail($sformatf("LINK_ERROR completion of tag %0d has the data bit without a data response", tag));
        end
        if (!ha_cpl_data[12] && data_sampled_tick[tag] >= 0 && data_sampled_tick[tag] + 3 <= fatal_tick) begin
          fail($sformatf("LINK_ERROR completion of tag %0d lost the data response sampled at tick %0d",
            tag, data_sampled_tick[tag]));
        end
      end else if (ha_cpl_data[12] != (data_sampled_tick[tag] >= 0)) begin
        fail($sformatf("completion of tag %0d has data bit %0d", tag, ha_cpl_data[12]));
      end
      if (last_response_tick[entry] > 0 && tick - 1 - last_response_tick[entry] > completion_latency_worst
          && ha_cpl_data[16:13] != 0) begin
        completion_latency_worst = tick - 1 - last_response_tick[entry];
      end
      last_response_tick[entry] = 0;
      grant.due = tick + GRANT_DELAY;
      grant.entry = entry;
      grant.tag = tag;
      grants.push_back(grant);
      if (ha_cpl_data[11:10] != GRANT_NONE) begin
        check_grant(outstanding[tag], int'(ha_cpl_data[11:10]));
      end
    end
    while (grants.size() > 0 && grants[0].due <= tick) begin
      ack_t ack;
      ack = grants.pop_front();
      ack.due = tick + ACK_DELAY + ack_hold;
      acks.push_back(ack);
    end
    if (stray_ack_request) begin
      stray_ack_request = 0;
      ha_ack_valid <= 1'b1;
      ha_ack_entry <= 6'd5;
    end else if (acks.size() > 0 && acks[0].due <= tick) begin
      ack_t ack;
      ack = acks.pop_front();
      ha_ack_valid <= 1'b1;
      ha_ack_entry <= 6'(ack.entry);
      line_busy.delete(outstanding[ack.tag].line);
      tag_busy[ack.tag] = 0;
    end
  end

  // ownership check at the grant, the copy is taken at once
  task automatic check_grant(input request_t request, input int grant);
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (agent != request.agent) begin
        int other;
        other = cache_state(agent, request.line);
        if (grant == int'(GRANT_UNIQUE) && other != 0) begin
          fail($sformatf("line %0h granted unique to %0d while agent %0d holds it", request.line, request.agent, agent));
        end
        if (grant == int'(GRANT_SHARED) && other == 2) begin
          fail($sformatf("line %0h granted shared to %0d while agent %0d owns it", request.line, request.agent, agent));
        end
      end
    end
    cache[request.agent][request.line] = grant;
  endtask

  // RAS records
  int fatal_records;
  int lost_records;
  int protocol_records;
  bit stray_expected;
  bit stray_ack_request;

  always @(posedge clk) begin
    if (record_valid && div4_last) begin
      if (record_data[3:0] == RAS_LINK_FATAL) begin
        fatal_records++;
      end
      if (record_data[3:0] == RAS_LOST_RESPONSE) begin
        lost_records++;
        if (record_data[24] != 1'b0 || record_data[23:22] != 2'd0 || record_data[15:4] != 12'd0
            || int'(record_data[21:16]) >= ENTRIES) begin
          fail($sformatf("lost response record %08h malformed", record_data));
        end
      end
      if (record_data[3:0] == RAS_PROTOCOL) begin
        if (!stray_expected || record_data[31:24] != {PROTOCOL_STRAY_ACK, 4'd0} || record_data[23:16] != 8'd5) begin
          fail($sformatf("protocol record %08h", record_data));
        end
        protocol_records++;
      end
    end
  end

  // intake watch: ready and the stall counter
  int stall_cycles;
  int ready_after_fatal;

  logic [5:0] peak_occupancy;

  always @(posedge clk) begin
    if (core_reset) begin
      peak_occupancy <= '0;
    end else if (status_occupancy > peak_occupancy) begin
      peak_occupancy <= status_occupancy;
    end
    if (dut.stall) begin
      stall_cycles++;
    end
    if (status_link_fatal && ha_req_ready) begin
      ready_after_fatal++;
    end
  end

  // the read mux is combinational, so the bench reads it through a hierarchical probe
  function automatic logic [31:0] read_register(input logic [11:0] address);
    case (address)
      ADDR_LOOKUPS: return dut.u_csr.count_lookups;
      ADDR_UPDATES: return dut.u_csr.count_updates;
      ADDR_STALLS: return dut.u_csr.count_stalls;
      ADDR_REPLAYS: return dut.u_csr.count_replays;
      ADDR_EVICTIONS: return dut.u_csr.count_evictions;
      ADDR_SNOOPS: return dut.u_csr.count_snoops;
      default: return '0;
    endcase
  endfunction

  task automatic wait_ticks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || line_busy.size() > 0 || ha_req_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles: %0d pending, %0d busy lines, occupancy %0d",
        limit, pending.size(), line_busy.size(), status_occupancy));
    end
    wait_ticks(20);
  endtask

  task automatic reset_core();
    core_reset = 1;
    link_reset_start = 0;
    link_reset_request = 0;
    wait_ticks(12);
    core_reset = 0;
    wait (status_init_done === 1'b1);
    wait_ticks(4);
  endtask

  // tests
  string test;

  // four sharers on port 0, then a read-unique that snoops all four, accepted at every offset
  task automatic test_latency();
    cpl_steady = 1;
    for (int gap = 0; gap < 4; gap++) begin
      longint line;
      line = make_line(10 + gap, 5);
      for (int agent = 0; agent < 4; agent++) begin
        send(line, agent, int'(OP_READ_SHARED));
        wait_idle(400);
      end
      wait_ticks(gap);
      send(line, 4 + gap, int'(OP_READ_UNIQUE));
      wait_idle(400);
    end
    for (int parity = 0; parity < 2; parity++) begin
      $display("FIGURE accepted in clk_div2 half %0d snoop_latency_cycles %0d", parity, phase_latency_worst[parity]);
      if (phase_latency_worst[parity] == 0) begin
        fail($sformatf("no request accepted in clk_div2 half %0d", parity));
      end
      if (phase_latency_worst[parity] > 8) begin
        fail($sformatf("snoop latency %0d over 8", phase_latency_worst[parity]));
      end
    end
    $display("FIGURE completion_latency_cycles %0d", completion_latency_worst);
    if (completion_latency_worst > 6) begin
      fail($sformatf("completion latency %0d over 6", completion_latency_worst));
    end
  endtask

  task automatic test_throughput();
    longint start;
    int start_count;
    int lookups_before;
    int updates_before;
    round_trip = 4;
    cpl_steady = 1;
    start_count = accepted;
    for (int index = 0; index < 400; index++) begin
      send(make_line(index % 256, 100 + index / 256), index % 16, int'(OP_READ_ONCE));
    end
    wait (accepted > start_count);
    start = tick;
    lookups_before = int'(read_register(ADDR_LOOKUPS));
    wait (accepted >= start_count + 400);
    $display("FIGURE lookup_per_kcycle %0d", (400 - 1) * 1000 / int'(tick - start));
    if ((tick - start) > 440) begin
      fail($sformatf("no-update stream took %0d cycles for 400 requests", tick - start));
    end
    wait_idle(2000);
    if (int'(read_register(ADDR_LOOKUPS)) - lookups_before != 400) begin
      fail("lookup counter does not match");
    end
    start_count = accepted;
    updates_before = int'(read_register(ADDR_UPDATES));
    for (int index = 0; index < 400; index++) begin
      send(make_line(index % 256, 200 + index / 256), index % 16, int'(OP_READ_SHARED));
    end
    wait (accepted > start_count);
    start = tick;
    wait (accepted >= start_count + 400);
    $display("FIGURE update_per_kcycle %0d", (400 - 1) * 1000 / int'(tick - start));
    if ((tick - start) > 840) begin
      fail($sformatf("all-update stream took %0d cycles for 400 requests", tick - start));
    end
    wait_idle(4000);
    if (int'(read_register(ADDR_UPDATES)) - updates_before != 400) begin
      fail("update counter does not match");
    end
  endtask

  // a victim entry blocks a request for its line until its responses return
  task automatic test_conflict();
    longint victim_line;
    int stalls_before;
    round_trip = 4;
    victim_line = make_line(40, 1);
    send(victim_line, 9, int'(OP_READ_SHARED));
    wait_idle(400);
    for (int way = 0; way < 7; way++) begin
      send(make_line(40, 2 + way), 1, int'(OP_READ_SHARED));
    end
    wait_idle(400);
    hold_agent[9] = 1;
    stalls_before = int'(read_register(ADDR_STALLS));
    // a miss into the full set evicts the oldest line, which agent 9 holds
    send(make_line(40, 20), 2, int'(OP_READ_SHARED));
    wait_ticks(12);
    send(victim_line, 3, int'(OP_READ_UNIQUE));
    wait_ticks(40);
    if (int'(read_register(ADDR_EVICTIONS)) == 0) begin
      fail("no eviction");
    end
    if (int'(read_register(ADDR_STALLS)) - stalls_before < 20) begin
      fail($sformatf("request for the victim line stalled only %0d cycles",
        int'(read_register(ADDR_STALLS)) - stalls_before));
    end
    hold_agent[9] = 0;
    wait_idle(400);
    $display("conflict: %0d stall cycles", int'(read_register(ADDR_STALLS)) - stalls_before);
  endtask

  // all ways held by entries waiting for acknowledgement: the ninth request replays and wakes
  task automatic test_replay();
    int replays_before;
    round_trip = 4;
    replays_before = int'(read_register(ADDR_REPLAYS));
    ack_hold = 200;
    for (int way = 0; way < 9; way++) begin
      send(make_line(77, 30 + way), way, int'(OP_READ_UNIQUE));
    end
    wait_ticks(100);
    if (int'(read_register(ADDR_REPLAYS)) == replays_before) begin
      fail("ninth request did not replay");
    end
    ack_hold = 0;
    wait_idle(1000);
    $display("replay: %0d replays", int'(read_register(ADDR_REPLAYS)) - replays_before);
  endtask

  // a full tracker of held completions, then requests that need victims
  task automatic test_reserve();
    round_trip = 30;
    cpl_hold = 1;
    for (int index = 0; index < 40; index++) begin
      send(make_line(90 + index % 2, 50 + index), index % 16, int'(OP_READ_SHARED));
    end
    wait_ticks(200);
    if (status_occupancy > 6'(ENTRIES)) begin
      fail("occupancy over the tracker size");
    end
    cpl_hold = 0;
    wait_idle(3000);
  endtask

  task automatic test_random(input int count);
    round_trip = 10;
    for (int index = 0; index < count; index++) begin
      int agent;
      int opcode;
      longint line;
      agent = $urandom % 16;
      line = make_line(120 + $urandom % 3, $urandom % 12);
      case ($urandom % 10)
        0, 1, 2: opcode = int'(OP_READ_SHARED);
        3, 4: opcode = int'(OP_READ_UNIQUE);
        5: opcode = int'(OP_CLEAN_UNIQUE);
        6, 7: opcode = int'(OP_READ_ONCE);
        8: opcode = cache_state(agent, line) != 0 ? int'(OP_EVICT) : int'(OP_READ_SHARED);
        default: opcode = $urandom % 3 == 0 ? 9 : int'(OP_READ_ONCE);
      endcase
      send(line, agent, opcode);
      if ($urandom % 4 == 0) begin
        round_trip = 4 + $urandom % 40;
      end
    end
    wait_idle(20000);
  endtask

  // hot sets with held completions and slow acknowledgements keep the tracker full of way holders
  task automatic test_stress(input int count);
    for (int index = 0; index < count; index++) begin
      int agent;
      int opcode;
      longint line;
      agent = $urandom % 16;
      line = make_line(200 + $urandom % 2, $urandom % 24);
      case ($urandom % 6)
        0, 1: opcode = int'(OP_READ_SHARED);
        2, 3: opcode = int'(OP_READ_UNIQUE);
        4: opcode = int'(OP_READ_ONCE);
        default: opcode = cache_state(agent, line) != 0 ? int'(OP_EVICT) : int'(OP_CLEAN_UNIQUE);
      endcase
      send(line, agent, opcode);
    end
    fork
      begin
        while (pending.size() > 0) begin
          ack_hold = $urandom % 3 == 0 ? 60 + $urandom % 100 : $urandom % 8;
          round_trip = 4 + $urandom % 30;
          cpl_hold = $urandom % 4 == 0;
          wait_ticks(20 + $urandom % 40);
        end
        cpl_hold = 0;
        ack_hold = 0;
      end
    join
    wait_idle(20000);
    if (peak_occupancy < 6'(ENTRIES - 2)) begin
      fail($sformatf("tracker peaked at %0d entries only", peak_occupancy));
    end
    $display("stress: peak occupancy %0d, %0d replays, %0d evictions", peak_occupancy,
      int'(read_register(ADDR_REPLAYS)), int'(read_register(ADDR_EVICTIONS)));
  endtask

  // an acknowledgement for an entry that waits for none is dropped and reported
  task automatic test_stray();
    stray_expected = 1;
    send(make_line(3, 3), 1, int'(OP_READ_SHARED));
    wait_idle(400);
    stray_ack_request = 1;
    wait_ticks(2);
    send(make_line(3, 4), 2, int'(OP_READ_SHARED));
    wait_idle(400);
    if (protocol_records != 1) begin
      fail($sformatf("%0d protocol records for one stray acknowledgement", protocol_records));
    end
  endtask

  // link reset alone in mid-traffic, with snoops out and on the lanes
  task automatic test_link_fatal();
    int offers;
    int fault_delay;
    bit fault_fixed;
    if (!$value$plusargs("fault_delay=%d", fault_delay)) begin
      fault_delay = 80;
    end
    fault_fixed = $test$plusargs("fault_fixed");
    round_trip = 4;
    // three sharers of even lines, one owner of odd lines
    for (int index = 0; index < 40; index++) begin
      if (index % 2 == 1) begin
        send(make_line(150 + index % 10, index), index % 16, int'(OP_READ_UNIQUE));
      end else begin
        for (int sharer = 0; sharer < 3; sharer++) begin
          send(make_line(150 + index % 10, index), (index + 5 * sharer) % 16, int'(OP_READ_SHARED));
        end
      end
    end
    wait_idle(4000);
    round_trip = 40;
    for (int index = 0; index < 40; index++) begin
      send(make_line(150 + index % 10, index), (index + 3) % 16, int'(OP_READ_UNIQUE));
    end
    for (int index = 0; index < 60; index++) begin
      send(make_line(170 + index % 4, index), index % 16, int'(OP_READ_UNIQUE));
    end
    wait_ticks(fault_delay);

    // The fault is raised in mid-cycle, as a register would have it from the
    // cycle's start, so that the domain reset rises at the clk_div2 edge that
    // ends the cycle, as it does behind the reset registers. Unless told
    // otherwise, it waits for a cycle in which an offer leaves.
    @(negedge clk);
    for (int wait_count = 0; wait_count < 200 && !fault_fixed && !(div2_last && |offer_valid); wait_count++) begin
      @(negedge clk);
    end
    link_reset_start = 1'b1;
    link_reset_request = 1;
    fatal_tick = tick;
    offers = div2_last ? $countones(offer_valid) : 0;
    @(negedge clk);
    link_reset_start = 1'b0;
    if (!fault_fixed && offers == 0) begin
      fail("no offer left in the cycle of the fault");
    end
    wait_ticks(12);
    link_reset_request = 0;
    pending.delete();
    wait_ticks(600);
    if (fatal_records != 1) begin
      fail($sformatf("%0d link fatal records", fatal_records));
    end
    if (completed != accepted) begin
      fail($sformatf("accepted %0d but completed %0d", accepted, completed));
    end
    if (link_errors == 0) begin
      fail("no completion with LINK_ERROR");
    end
    if (ready_after_fatal != 0) begin
      fail("ha_req_ready high after the link failed");
    end
    if (status_occupancy != 0) begin
      fail($sformatf("occupancy %0d after the fatal drain", status_occupancy));
    end
    $display("link fatal: %0d completions with LINK_ERROR, %0d lost response records, %0d offers at the fault",
      link_errors, lost_records, offers);
  endtask

  initial begin
    errors = 0;
    fatal_tick = 64'h7fff_ffff_ffff_ffff;
    round_trip = 8;
    cpl_hold = 0;
    cpl_steady = 0;
    ack_hold = 0;
    next_tag = 0;
    csr_read_address = '0;
    stray_ack_request = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "latency";
    end
    if (!$value$plusargs("phase=%d", div2_phase_select)) begin
      div2_phase_select = 0;
    end
    reset_core();
    case (test)
      "latency": test_latency();
      "throughput": test_throughput();
      "conflict": test_conflict();
      "replay": test_replay();
      "reserve": test_reserve();
      "random": test_random(3000);
      "stress": test_stress(2000);
      "fatal": test_link_fatal();
      "stray": test_stray();
      default: fail({"unknown test ", test});
    endcase
    if (test != "fatal" && accepted != completed) begin
      fail($sformatf("accepted %0d, completed %0d", accepted, completed));
    end
    if (errors == 0) begin
      $display("PASS %s accepted %0d completed %0d snoops %0d", test, accepted, completed, snoops_seen);
    end else begin
      $display("FAIL %s with %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
