module sf_tracker
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic link_reset_start,
  input  logic div2_last,
  input  logic div2_in_reset,
  output logic link_fatal,

  // allocation and replay issue from intake
  input  logic allocate_valid,
  input  logic allocate_lookup,
  input  logic [ENTRIES-1:0] allocate_select,
  input  logic allocate_waiting,
  input  logic replay_issue,

  // lookup issue, mirrored down to S1
  input  logic lookup_valid,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [LINE_BITS-1:0] lookup_address,
  input  logic [OPCODE_BITS-1:0] lookup_opcode,
  input  logic [AGENT_BITS-1:0] lookup_agent,
  input  logic [TAG_BITS-1:0] lookup_tag,
  output logic [2:0] lookups_in_flight,

  // directory pipeline
  input  logic [SET_BITS-1:0] d2_set,
  output logic [WAYS-1:0] d2_held_ways,
  input  logic result_valid,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic result_replay,
  input  logic result_holds_way,
  input  logic [WAY_BITS-1:0] result_way,
  input  logic [AGENTS-1:0] result_snoop_mask,
  input  logic [1:0] result_snoop_opcode,
  input  logic [1:0] result_grant,
  input  logic [1:0] result_status,
  input  logic result_victim_valid,
  input  logic [LINE_BITS-1:0] result_victim_address,
  input  logic [AGENTS-1:0] result_victim_mask,
  input  logic [AGENTS-1:0] d3_snoop_mask,
  input  logic [1:0] d3_snoop_opcode,
  input  logic d3_victim_valid,
  input  logic [AGENTS-1:0] d3_victim_mask,
  input  logic [LINE_BITS-1:0] d3_victim_address,
  output logic [ENTRIES-1:0] victim_reserved,

  // D3 and S1 snoop sources for the snoop build
  output logic [AGENTS-1:0] d3_source_mask,
  output logic [ENTRY_BITS-1:0] d3_source_entry,
  output logic [LINE_BITS-1:0] d3_source_address,
  output logic [TAG_BITS-1:0] d3_source_tag,
  output logic [AGENT_BITS-1:0] d3_source_agent,
  output logic [1:0] d3_source_opcode,
  output logic d3_source_victim,
  output logic s1_snoop_valid,
  output logic [AGENTS-1:0] s1_snoop_mask,
  output logic [ENTRY_BITS-1:0] s1_snoop_entry,
  output logic [LINE_BITS-1:0] s1_snoop_address,
  output logic [TAG_BITS-1:0] s1_snoop_tag,
  output logic [AGENT_BITS-1:0] s1_snoop_agent,
  output logic [1:0] s1_snoop_opcode,
  output logic s1_snoop_victim,
  input  logic [ENTRIES-1:0] snoop_queued,

  // snoops that leave at the end of this cycle
  input  logic [PORTS-1:0][LANES-1:0] snoop_leaving,
  input  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] snoop_leaving_entry,

  // responses from the port units
  input  logic [PORTS-1:0][LANES-1:0] rsp_valid,
  input  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] rsp_entry,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_agent,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_kind,
  output logic [PORTS-1:0][LANES-1:0] response_lost,

  // completion
  input  logic read_valid,
  input  logic [ENTRIES-1:0] read_select,
  input  logic handshake_valid,
  input  logic [ENTRY_BITS-1:0] handshake_entry,

  // grant acknowledgement
  input  logic ha_ack_valid,
  input  logic [ENTRY_BITS-1:0] ha_ack_entry,
  output logic stray_ack,
  output logic [ENTRY_BITS-1:0] stray_ack_entry,

  // entry view
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] entry_victim,
  output logic [ENTRIES-1:0] entry_retiring,
  output logic [ENTRIES-1:0] entry_done,
  output logic [ENTRIES-1:0] replay_ready,
  output logic [ENTRIES-1:0][LINE_BITS-1:0] entry_address,
  output logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  output logic [ENTRIES-1:0][AGENT_BITS-1:0] entry_agent,
  output logic [ENTRIES-1:0][OPCODE_BITS-1:0] entry_opcode,
  output logic [ENTRIES-1:0][1:0] entry_snoop_opcode,
  output logic [ENTRIES-1:0][1:0] entry_status,
  output logic [ENTRIES-1:0][1:0] entry_grant,
  output logic [ENTRIES-1:0] entry_data,
  output logic [ENTRIES-1:0][3:0] entry_snoop_count,
  output logic [ENTRY_BITS-1:0] occupancy
);

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_LOOKUP = 3'd1;
  localparam logic [2:0] ENTRY_REPLAY_WAIT = 3'd2;
  localparam logic [2:0] ENTRY_REPLAY_READY = 3'd3;
  localparam logic [2:0] ENTRY_ACTIVE = 3'd4;
  localparam logic [2:0] ENTRY_COMPLETING = 3'd5;
  localparam logic [2:0] ENTRY_ACK_WAIT = 3'd6;
  localparam logic [2:0] ENTRY_VICTIM = 3'd7;

  logic [ENTRIES-1:0][2:0] entry_state;
  logic [ENTRIES-1:0][AGENTS-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_holds_way;
  logic [ENTRIES-1:0][WAY_BITS-1:0] entry_way;
  logic fatal_now;

  assign fatal_now = link_fatal || link_reset_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_fatal <= 1'b0;
    end else if (link_reset_start) begin
      link_fatal <= 1'b1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SET_BITS-1:0] line_set(input logic [LINE_BITS-1:0] line);
    return line[SET_LSB+:SET_BITS];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup mirror, D1 to S1
  // The directory pipeline has a fixed latency, so the fields that an S1 snoop
  // message needs are carried here rather than read back from the entry.
  logic [3:0] mirror_valid;
  logic [3:0][ENTRY_BITS-1:0] mirror_entry;
  logic [3:0][LINE_BITS-1:0] mirror_address;
  logic [3:0][TAG_BITS-1:0] mirror_tag;
  logic [3:0][AGENT_BITS-1:0] mirror_agent;
  logic [3:2] mirror_retire_seen;
  logic [3:1] mirror_retire_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mirror_valid <= '0;
    end else begin
      mirror_valid <= {mirror_valid[2:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    mirror_entry <= {mirror_entry[2:0], lookup_entry};
    mirror_address <= {mirror_address[2:0], lookup_address};
    mirror_tag <= {mirror_tag[2:0], lookup_tag};
    mirror_agent <= {mirror_agent[2:0], lookup_agent};
  end

  // Held ways are sampled at D2, so a retirement from D2 to S1 must still wake a replay.
  always_ff @(posedge clk) begin
    mirror_retire_seen[2] <= mirror_retire_now[1];
    mirror_retire_seen[3] <= mirror_retire_seen[2] || mirror_retire_now[2];
  end

  assign lookups_in_flight = 3'(mirror_valid[0]) + 3'(mirror_valid[1]) + 3'(mirror_valid[2])
    + 3'(result_valid && result_victim_valid);

  // victim entry
  // The entry is chosen at D3, so that a back-invalidation can be offered from
  // D3, and is taken at S1. The highest free entry is chosen, since intake
  // allocates the lowest, and S1's own choice is kept out of it and out of intake.
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] d3_victim_free;
  logic [ENTRIES-1:0] d3_victim_select;
  logic d3_victim_any;
  logic [ENTRY_BITS-1:0] d3_victim_entry;
  logic [ENTRIES-1:0] victim_select;
  logic victim_any;
  logic [ENTRY_BITS-1:0] victim_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_free[entry] = entry_state[entry] == ENTRY_FREE;
    end
  end

  assign victim_reserved = result_valid && result_victim_valid ? victim_select : '0;
  assign d3_victim_free = entry_free & ~victim_reserved;

  sf_trk_first_one #(
    .WIDTH(ENTRIES),
    .FROM_TOP(1'b1)
  ) u_victim_pick (
    .bits(d3_victim_free),
    .first(d3_victim_select),
    .any(d3_victim_any)
  );

  always_comb begin
    d3_victim_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      d3_victim_entry = d3_victim_entry | (d3_victim_select[entry] ? ENTRY_BITS'(entry) : ENTRY_BITS'(0));
    end
  end

  always_ff @(posedge clk) begin
    victim_select <= d3_victim_select;
    victim_any <= d3_victim_any;
    victim_entry <= d3_victim_entry;
  end

  // D3 snoop source
  // A lookup that allocates has no snoops of its own, so a D3 result with an
  // empty request mask can only carry back-invalidations.
  logic d3_request;

  assign d3_request = |d3_snoop_mask;
  assign d3_source_mask = d3_snoop_mask | d3_victim_mask;
  assign d3_source_entry = d3_request ? mirror_entry[2] : d3_victim_entry;
  assign d3_source_address = d3_request ? mirror_address[2] : d3_victim_address;
  assign d3_source_tag = d3_request ? mirror_tag[2] : '0;
  assign d3_source_agent = d3_request ? mirror_agent[2] : '0;
  assign d3_source_opcode = d3_request ? d3_snoop_opcode : SNP_INVALIDATE;
  assign d3_source_victim = !d3_request;

  // S1 result
  logic result_request;
  logic victim_take;

  assign result_request = result_valid && !fatal_now;
  assign victim_take = result_request && result_victim_valid && victim_any;

  // A miss has no snoops of its own, so at most one of the two masks is set.
  always_comb begin
    if (result_victim_valid) begin
      s1_snoop_valid = victim_take;
      s1_snoop_mask = result_victim_mask;
      s1_snoop_entry = victim_entry;
      s1_snoop_address = result_victim_address;
      s1_snoop_tag = '0;
      s1_snoop_agent = '0;
      s1_snoop_opcode = SNP_INVALIDATE;
      s1_snoop_victim = 1'b1;
    end else begin
      s1_snoop_valid = result_request && !result_replay;
      s1_snoop_mask = result_snoop_mask;
      s1_snoop_entry = result_entry;
      s1_snoop_address = mirror_address[3];
      s1_snoop_tag = mirror_tag[3];
      s1_snoop_agent = mirror_agent[3];
      s1_snoop_opcode = result_snoop_opcode;
      s1_snoop_victim = 1'b0;
    end
  end

  // responses, taken in the first clk_core cycle of each clk_div2 cycle
  // The port units' outputs are ignored while their domain is in reset, because
  // after power-up they are unknown until its first clearing edge.
  logic response_take;
  logic [PORTS-1:0][LANES-1:0] response_good;
  logic [ENTRIES-1:0][AGENTS-1:0] response_clear;
  logic [ENTRIES-1:0] response_data;

  assign response_take = !div2_last && !div2_in_reset;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic pending_hit;
        logic duplicate;
        pending_hit = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          pending_hit = pending_hit || (rsp_entry[port][lane] == ENTRY_BITS'(entry)
            && entry_pending[entry][port*AGENTS_PER_PORT+int'(rsp_agent[port][lane])]);
        end
        duplicate = lane == 1 && rsp_valid[port][0]
          && rsp_entry[port][0] == rsp_entry[port][lane]
          && rsp_agent[port][0] == rsp_agent[port][lane];
        response_good[port][lane] = rsp_valid[port][lane] && response_take && pending_hit
          && rsp_kind[port][lane] != 2'd3 && !duplicate;
        response_lost[port][lane] = rsp_valid[port][lane] && response_take && !response_good[port][lane];
      end
    end
  end

  // The clear skips the pending check, since clearing a bit that is not pending
  // changes nothing. This keeps same-cycle victim retirement off the longest path.
  always_comb begin
    response_clear = '0;
    response_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (rsp_valid[port][lane] && response_take && rsp_kind[port][lane] != 2'd3
              && rsp_entry[port][lane] == ENTRY_BITS'(entry)) begin
            response_clear[entry][port*AGENTS_PER_PORT+int'(rsp_agent[port][lane])] = 1'b1;
          end
          if (response_good[port][lane] && rsp_kind[port][lane] == RSP_DATA
              && rsp_entry[port][lane] == ENTRY_BITS'(entry)) begin
            response_data[entry] = 1'b1;
          end
        end
      end
    end
  end

  // victim retirement
  // A victim entry leaves the conflict check in the cycle of its last response,
  // and is freed from the next cycle on, lowest first and one per cycle, so that
  // the replay wake needs one set compare per source.
  logic [ENTRIES-1:0] victim_finishing;
  logic [ENTRIES-1:0] victim_idle;
  logic [ENTRIES-1:0] victim_retire;
  logic any_victim_idle;
  logic victim_retire_valid;
  logic [SET_BITS-1:0] victim_retire_set;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_finishing[entry] = entry_state[entry] == ENTRY_VICTIM
        && (entry_pending[entry] & ~response_clear[entry]) == '0 && !snoop_queued[entry];
      victim_idle[entry] = entry_state[entry] == ENTRY_VICTIM && entry_pending[entry] == '0
        && !snoop_queued[entry];
    end
  end

  sf_trk_first_one #(
    .WIDTH(ENTRIES)
  ) u_retire_pick (
    .bits(victim_idle),
    .first(victim_retire),
    .any(any_victim_idle)
  );

  assign victim_retire_valid = any_victim_idle && !fatal_now;
  assign entry_retiring = victim_finishing;

  always_comb begin
    victim_retire_set = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (victim_retire[entry]) begin
        victim_retire_set = victim_retire_set | line_set(entry_address[entry]);
      end
    end
  end

  // acknowledgements, registered on entry
  logic ack_valid;
  logic [ENTRY_BITS-1:0] ack_entry;
  logic ack_good;
  logic ack_retire_valid;
  logic [SET_BITS-1:0] ack_retire_set;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= ha_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry <= ha_ack_entry;
  end

  always_comb begin
    ack_good = 1'b0;
    ack_retire_set = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (ack_entry == ENTRY_BITS'(entry)) begin
        ack_good = ack_good || entry_state[entry] == ENTRY_ACK_WAIT;
        ack_retire_set = ack_retire_set | line_set(entry_address[entry]);
      end
    end
  end

  assign ack_retire_valid = ack_valid && ack_good;
  assign stray_ack = ack_valid && !ack_good;
  assign stray_ack_entry = ack_entry;

  // replay wake
  function automatic logic retire_in_set(input logic [SET_BITS-1:0] set);
    return (ack_retire_valid && ack_retire_set == set) || (victim_retire_valid && victim_retire_set == set);
  endfunction

  logic [ENTRIES-1:0] replay_wake;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      replay_wake[entry] = retire_in_set(line_set(entry_address[entry]));
    end
  end

  always_comb begin
    for (int stage = 1; stage < 4; stage++) begin
      mirror_retire_now[stage] = retire_in_set(line_set(mirror_address[stage]));
    end
  end

  logic s1_replay_wake;

  assign s1_replay_wake = mirror_retire_seen[3] || mirror_retire_now[3];

  // snoops sent per entry
  // A snoop is counted when it leaves for the lanes rather than from the lookup's
  // mask, so that a LINK_ERROR completion reports the snoops that went out.
  logic [ENTRIES-1:0][3:0] leaving_count;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      leaving_count[entry] = '0;
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          leaving_count[entry] = leaving_count[entry]
            + 4'(snoop_leaving[port][lane] && snoop_leaving_entry[port][lane] == ENTRY_BITS'(entry));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_state[entry] == ENTRY_FREE) begin
        entry_snoop_count[entry] <= '0;
      end else begin
        entry_snoop_count[entry] <= entry_snoop_count[entry] + leaving_count[entry];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [2:0] state_next;
      logic [AGENTS-1:0] pending_next;
      logic selected;
      state_next = entry_state[entry];
      pending_next = entry_pending[entry] & ~response_clear[entry];
      selected = ENTRY_BITS'(entry) == result_entry;
      case (entry_state[entry])
        ENTRY_FREE: begin
          if (victim_take && victim_select[entry]) begin
            state_next = ENTRY_VICTIM;
            pending_next = result_victim_mask;
          end
          if (allocate_valid && allocate_select[entry]) begin
            state_next = allocate_lookup ? ENTRY_LOOKUP : ENTRY_ACTIVE;
          end
        end
        ENTRY_LOOKUP: begin
          if (result_valid && selected) begin
            if (fatal_now) begin
              state_next = ENTRY_ACTIVE;
            end else if (result_replay) begin
              state_next = s1_replay_wake ? ENTRY_REPLAY_READY : ENTRY_REPLAY_WAIT;
            end else begin
              state_next = ENTRY_ACTIVE;
              pending_next = result_snoop_mask;
            end
          end
        end
        ENTRY_REPLAY_WAIT: begin
          if (fatal_now) begin
            state_next = ENTRY_ACTIVE;
          end else if (replay_wake[entry]) begin
            state_next = ENTRY_REPLAY_READY;
          end
        end
        ENTRY_REPLAY_READY: begin
          if (fatal_now) begin
            state_next = ENTRY_ACTIVE;
          end else if (replay_issue && lookup_entry == ENTRY_BITS'(entry)) begin
            state_next = ENTRY_LOOKUP;
          end
        end
        ENTRY_ACTIVE: begin
          if (read_valid && read_select[entry]) begin
            state_next = ENTRY_COMPLETING;
          end
        end
        ENTRY_COMPLETING: begin
          if (handshake_valid && handshake_entry == ENTRY_BITS'(entry)) begin
            state_next = ENTRY_ACK_WAIT;
          end
        end
        ENTRY_ACK_WAIT: begin
          if (ack_valid && ack_entry == ENTRY_BITS'(entry)) begin
            state_next = ENTRY_FREE;
          end
        end
        default: begin
          if (fatal_now || victim_retire[entry]) begin
            state_next = ENTRY_FREE;
          end
        end
      endcase
      if (fatal_now) begin
        pending_next = '0;
      end
      if (core_reset) begin
        entry_state[entry] <= ENTRY_FREE;
        entry_pending[entry] <= '0;
        entry_holds_way[entry] <= 1'b0;
      end else begin
        entry_state[entry] <= state_next;
        entry_pending[entry] <= pending_next;
        if (entry_state[entry] == ENTRY_FREE) begin
          entry_holds_way[entry] <= 1'b0;
        end else if (entry_state[entry] == ENTRY_LOOKUP && result_request && !result_replay && selected) begin
          entry_holds_way[entry] <= result_holds_way;
        end
      end
    end
  end

  // entry fields, two clock gates an entry
  // The allocation target takes the I1 fields while a request waits, issued
  // or not, since a free entry's fields are never used. Only its state waits
  // for the issue. A victim allocation also sets the snoop opcode, so that
  // field sits behind the result gate, whose other fields a victim never reads.
  logic [ENTRIES-1:0] victim_allocate;
  logic [ENTRIES-1:0] request_allocate;
  logic [ENTRIES-1:0] result_write;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_allocate[entry] = entry_state[entry] == ENTRY_FREE && victim_take && victim_select[entry];
      request_allocate[entry] = entry_state[entry] == ENTRY_FREE && allocate_select[entry] && allocate_waiting;
      result_write[entry] = entry_state[entry] == ENTRY_LOOKUP && result_request && !result_replay
        && result_entry == ENTRY_BITS'(entry);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocation_clock;
    logic result_clock;

    sf_clock_gate u_allocation_gate (
      .clock(clk),
      .enable(victim_allocate[entry] || request_allocate[entry]),
      .test_enable(scan_en),
      .gated_clock(allocation_clock)
    );

    sf_clock_gate u_result_gate (
      .clock(clk),
      .enable(victim_allocate[entry] || result_write[entry]),
      .test_enable(scan_en),
      .gated_clock(result_clock)
    );

    always_ff @(posedge allocation_clock) begin
      if (victim_allocate[entry]) begin
        entry_address[entry] <= result_victim_address;
        entry_tag[entry] <= '0;
        entry_agent[entry] <= '0;
        entry_opcode[entry] <= '0;
      end else begin
        entry_address[entry] <= lookup_address;
        entry_tag[entry] <= lookup_tag;
        entry_agent[entry] <= lookup_agent;
        entry_opcode[entry] <= lookup_opcode;
      end
    end

    always_ff @(posedge result_clock) begin
      entry_way[entry] <= result_way;
      entry_status[entry] <= result_status;
      entry_grant[entry] <= result_grant;
      if (victim_allocate[entry]) begin
        entry_snoop_opcode[entry] <= SNP_INVALIDATE;
      end else begin
        entry_snoop_opcode[entry] <= result_snoop_opcode;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (victim_allocate[entry] || (entry_state[entry] == ENTRY_FREE && allocate_select[entry])) begin
        entry_data[entry] <= 1'b0;
      end else if (response_data[entry]) begin
        entry_data[entry] <= 1'b1;
      end
    end
  end

  // entry view
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_valid[entry] = entry_state[entry] != ENTRY_FREE;
      entry_victim[entry] = entry_state[entry] == ENTRY_VICTIM;
      replay_ready[entry] = entry_state[entry] == ENTRY_REPLAY_READY;
      entry_done[entry] = entry_state[entry] == ENTRY_ACTIVE && entry_pending[entry] == '0
        && !snoop_queued[entry];
    end
  end

  logic [ENTRY_BITS-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      valid_count = valid_count + ENTRY_BITS'(entry_valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= valid_count;
    end
  end

  // ways held in the D2 set, with the S1 result that is not yet in an entry
  always_comb begin
    d2_held_ways = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_holds_way[entry] && entry_valid[entry] && line_set(entry_address[entry]) == d2_set) begin
        d2_held_ways[entry_way[entry]] = 1'b1;
      end
    end
    if (result_request && !result_replay && result_holds_way && line_set(mirror_address[3]) == d2_set) begin
      d2_held_ways[result_way] = 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (result_valid == mirror_valid[3])
        else $error("directory result out of step with the lookup mirror");
      if (result_valid) begin
        assert (result_entry == mirror_entry[3])
          else $error("directory result names entry %0d, expected %0d", result_entry, mirror_entry[3]);
        assert (entry_state[result_entry] == ENTRY_LOOKUP)
          else $error("directory result for entry %0d that is not in lookup", result_entry);
      end
      if (mirror_valid[2] && d3_victim_valid && !fatal_now) begin
        assert (d3_victim_any)
          else $error("victim entry needed at D3 with the tracker full");
        assert (!(allocate_valid && |(allocate_select & d3_victim_select)))
          else $error("victim entry %0d chosen at D3 also allocated at I1", d3_victim_entry);
      end
      if (result_request && result_victim_valid) begin
        assert (victim_any && |(victim_select & entry_free))
          else $error("victim entry chosen at D3 is no longer free");
        assert (result_snoop_mask == '0)
          else $error("result with both a victim and snoops of its own");
        assert (!(allocate_valid && |(allocate_select & victim_select)))
          else $error("victim entry %0d also allocated at I1", victim_entry);
      end
    end
  end
`endif

endmodule
