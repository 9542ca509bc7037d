module sf_dir_pipe
  import sf_pkg::*;
(
  input  logic clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_reset,
  input  logic div2_last,

  // I1: lookup issue, qualified by the conflict check and the reserve rule
  input  logic lookup_valid,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [LINE_BITS-1:0] lookup_address,
  input  logic [OPCODE_BITS-1:0] lookup_opcode,
  input  logic [AGENT_BITS-1:0] lookup_agent,
  input  logic lookup_replay,
  output logic write_slot,
  output logic init_done,

  // D2: ways held by live tracker entries of the lookup's set
  output logic [SET_BITS-1:0] d2_set,
  input  logic [WAYS-1:0] d2_held_ways,

  // D3: the values that the S1 result registers are about to take
  output logic [AGENTS-1:0] d3_snoop_mask,
  output logic [1:0] d3_snoop_opcode,
  output logic d3_victim_valid,
  output logic [AGENTS-1:0] d3_victim_mask,
  output logic [LINE_BITS-1:0] d3_victim_address,

  // S1: result of D3
  output logic result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic result_replay,
  output logic result_holds_way,
  output logic [WAY_BITS-1:0] result_way,
  output logic [AGENTS-1:0] result_snoop_mask,
  output logic [1:0] result_snoop_opcode,
  output logic [1:0] result_grant,
  output logic [1:0] result_status,
  output logic result_directory_write,
  output logic result_victim_valid,
  output logic [LINE_BITS-1:0] result_victim_address,
  output logic [AGENTS-1:0] result_victim_mask,

  // error injection and poison clear (handshakes as in the AXI unit)
  input  logic inject_arm,
  input  logic inject_double,
  input  logic [5:0] inject_bit,
  output logic inject_used,
  input  logic poison_clear_request,
  input  logic [SET_BITS-1:0] poison_clear_set,
  output logic poison_clear_done,
  output logic [SETS-1:0] poison_flags,

  // events for counters and RAS records, one-cycle pulses
  output logic event_lookup,
  output logic event_update,
  output logic event_replay,
  output logic event_eviction,
  output logic event_corrected,
  output logic event_uncorrected,
  output logic [SET_BITS-1:0] event_set,
  output logic [WAY_BITS-1:0] event_way,
  output logic [7:0] event_syndrome,
  output logic event_poison_cleared,
  output logic [SET_BITS-1:0] event_poison_cleared_set
);

  localparam int HISTORY = 3;
  localparam int CHECK_BITS = DIR_CODE_BITS - DIR_DATA_BITS;
  localparam int STATE_LSB = DIR_TAG_BITS;
  localparam int PRESENCE_LSB = DIR_TAG_BITS + 2;
  localparam int TAG_HIGH_LSB = SET_LSB + SET_BITS;

  function automatic logic [WAY_BITS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    lowest_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        lowest_way = WAY_BITS'(way);
      end
    end
  endfunction

  // an entry is valid in the shared and unique states only
  function automatic logic state_valid(input logic [1:0] state);
    return state[0] ^ state[1];
  endfunction

  // a replayed lookup is looked up like a new one
  logic unused_lookup_replay;
  assign unused_lookup_replay = lookup_replay;

  // results of the last three D3 stages, youngest at index 0, which is also S1
  logic [HISTORY-1:0] history_lookup;
  logic [HISTORY-1:0] history_token;
  logic [HISTORY-1:0] history_poison;
  logic [HISTORY-1:0][WAYS-1:0] history_write;
  logic [HISTORY-1:0][WAYS-1:0] history_correct;
  logic [HISTORY-1:0][WAYS-1:0] history_hold;
  logic [HISTORY-1:0][1:0] history_state;
  logic [HISTORY-1:0][AGENTS-1:0] history_presence;
  logic [HISTORY-1:0][WAYS-2:0] history_plru;
  logic [1:0][LINE_BITS-1:0] history_line;

  // S1 registers beside the history
  logic s1_write;
  logic [DIR_DATA_BITS-1:0] s1_correction_data;
  logic s1_inject;
  logic s1_inject_double;
  logic [5:0] s1_inject_bit;

  // reset sweep
  logic sweep_active;
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // poison clear: a token takes an I1 slot and writes zero codewords in its S1
  logic clear_issue;
  logic clear_busy;
  logic clear_finished;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_issue <= 1'b0;
      clear_busy <= 1'b0;
      clear_finished <= 1'b0;
    end else begin
      clear_issue <= poison_clear_request && !clear_finished && !clear_busy && !clear_issue && init_done;
      if (clear_issue) begin
        clear_busy <= 1'b1;
      end else if (history_token[0]) begin
        clear_busy <= 1'b0;
      end
      if (history_token[0]) begin
        clear_finished <= 1'b1;
      end else if (!poison_clear_request) begin
        clear_finished <= 1'b0;
      end
    end
  end

  // done is read at clk_div2 edges, so it is loaded only at the other clk_core
  // edges. In zero-delay simulation a clk_div2 register would otherwise take the
  // value of the same edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      poison_clear_done <= 1'b0;
    end else if (!div2_last) begin
      poison_clear_done <= clear_finished && poison_clear_request;
    end
  end

  // directory write port
  logic write_all;
  logic [SET_BITS-1:0] write_set;
  logic [SET_BITS-1:0] sram_address;
  logic [WAYS-1:0] sram_enable;
  logic [WAYS-1:0] sram_write;
  logic [WAYS-1:0][DIR_CODE_BITS-1:0] sram_write_data;
  logic [WAYS-1:0][DIR_CODE_BITS-1:0] sram_read_data;

  assign write_slot = sweep_active || clear_issue || s1_write;
  assign write_all = (sweep_active && !core_reset) || history_token[0];
  assign write_set = sweep_active ? sweep_set : history_line[0][SET_LSB+:SET_BITS];
  assign sram_address = write_slot ? write_set : lookup_address[SET_LSB+:SET_BITS];
  assign sram_write = {WAYS{write_all}} | history_write[0] | history_correct[0];
  assign sram_enable = sram_write | {WAYS{lookup_valid}};

  // write codewords
  logic [DIR_DATA_BITS-1:0] own_entry;
  logic [DIR_CODE_BITS-1:0] own_codeword;
  logic [DIR_CODE_BITS-1:0] correction_codeword;
  logic [DIR_CODE_BITS-1:0] inject_mask;
  logic [5:0] inject_second_bit;

  assign own_entry = {
    history_presence[0],
    history_state[0],
    history_line[0][LINE_BITS-1:TAG_HIGH_LSB],
    history_line[0][SET_LSB-1:0]
  };

  sf_secded_encode u_own_encode (
    .data(own_entry),
    .codeword(own_codeword)
  );

  sf_secded_encode u_correction_encode (
    .data(s1_correction_data),
    .codeword(correction_codeword)
  );

  assign inject_second_bit = s1_inject_bit + 6'd1;

  always_comb begin
    inject_mask = '0;
    if (s1_inject) begin
      inject_mask[s1_inject_bit] = 1'b1;
      if (s1_inject_double) begin
        inject_mask[inject_second_bit] = 1'b1;
      end
    end
  end

  // with no correction in S1 the correction codeword is zero, which the sweep and the poison clear write
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      sram_write_data[way] = history_write[0][way] ? own_codeword ^ inject_mask : correction_codeword;
    end
  end

  // directory macros
  sf_sram_dir u_way0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  sf_sram_dir u_way1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  sf_sram_dir u_way2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[2]),
    .write_enable(sram_write[2]),
    .address(sram_address),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  sf_sram_dir u_way3 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[3]),
    .write_enable(sram_write[3]),
    .address(sram_address),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  sf_sram_dir u_way4 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[4]),
    .write_enable(sram_write[4]),
    .address(sram_address),
    .write_data(sram_write_data[4]),
    .read_data(sram_read_data[4])
  );

  sf_sram_dir u_way5 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[5]),
    .write_enable(sram_write[5]),
    .address(sram_address),
    .write_data(sram_write_data[5]),
    .read_data(sram_read_data[5])
  );

  sf_sram_dir u_way6 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[6]),
    .write_enable(sram_write[6]),
    .address(sram_address),
    .write_data(sram_write_data[6]),
    .read_data(sram_read_data[6])
  );

  sf_sram_dir u_way7 (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(sram_enable[7]),
    .write_enable(sram_write[7]),
    .address(sram_address),
    .write_data(sram_write_data[7]),
    .read_data(sram_read_data[7])
  );

  // D1
  logic d1_lookup;
  logic d1_token;
  logic [ENTRY_BITS-1:0] d1_entry;
  logic [LINE_BITS-1:0] d1_line;
  logic [OPCODE_BITS-1:0] d1_opcode;
  logic [AGENT_BITS-1:0] d1_agent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_lookup <= 1'b0;
      d1_token <= 1'b0;
    end else begin
      d1_lookup <= lookup_valid;
      d1_token <= clear_issue;
    end
  end

  always_ff @(posedge clk) begin
    d1_entry <= lookup_entry;
    d1_line <= lookup_address;
    if (clear_issue) begin
      d1_line[SET_LSB+:SET_BITS] <= poison_clear_set;
    end
    d1_opcode <= lookup_opcode;
    d1_agent <= lookup_agent;
  end

  // a victim chosen at D3 replays the lookups behind it on the same line
  logic victim_on_d1;
  logic victim_on_d2;
  logic victim_on_d3;

  // D2: read data registered beside the macros, with no logic in front
  logic [WAYS-1:0][DIR_CODE_BITS-1:0] d2_codeword;
  logic d2_lookup;
  logic d2_token;
  logic [ENTRY_BITS-1:0] d2_entry;
  logic [LINE_BITS-1:0] d2_line;
  logic [OPCODE_BITS-1:0] d2_opcode;
  logic [AGENT_BITS-1:0] d2_agent;
  logic d2_victim_replay;

  always_ff @(posedge clk) begin
    d2_codeword <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d2_lookup <= 1'b0;
      d2_token <= 1'b0;
    end else begin
      d2_lookup <= d1_lookup;
      d2_token <= d1_token;
    end
  end

  always_ff @(posedge clk) begin
    d2_entry <= d1_entry;
    d2_line <= d1_line;
    d2_opcode <= d1_opcode;
    d2_agent <= d1_agent;
    d2_victim_replay <= victim_on_d1;
  end

  assign d2_set = d2_line[SET_LSB+:SET_BITS];

  logic [DIR_TAG_BITS-1:0] d2_tag;

  assign d2_tag = {d2_line[LINE_BITS-1:TAG_HIGH_LSB], d2_line[SET_LSB-1:0]};

  // check and correct every way, compare tags
  logic [WAYS-1:0][DIR_DATA_BITS-1:0] d2_data;
  logic [WAYS-1:0][CHECK_BITS-1:0] d2_syndrome;
  logic [WAYS-1:0] d2_single;
  logic [WAYS-1:0] d2_double;
  logic [WAYS-1:0] d2_hit;

  for (genvar way = 0; way < WAYS; way++) begin : gen_check
    sf_secded_decode u_decode (
      .codeword(d2_codeword[way]),
      .data(d2_data[way]),
      .syndrome(d2_syndrome[way]),
      .single_error(d2_single[way]),
      .double_error(d2_double[way])
    );

    assign d2_hit[way] = d2_data[way][DIR_TAG_BITS-1:0] == d2_tag
      && state_valid(d2_data[way][STATE_LSB+:2]);
  end

  // compare with the lookups that will be one, two and three D3 stages ahead
  logic [LINE_BITS-1:0] d3_line;
  logic [HISTORY-1:0][LINE_BITS-1:0] ahead_line;
  logic [HISTORY-1:0] d2_same_set;
  logic [HISTORY-1:0] d2_same_line;

  assign ahead_line = {history_line[1], history_line[0], d3_line};

  always_comb begin
    for (int age = 0; age < HISTORY; age++) begin
      d2_same_set[age] = ahead_line[age][SET_LSB+:SET_BITS] == d2_line[SET_LSB+:SET_BITS];
      d2_same_line[age] = ahead_line[age] == d2_line;
    end
  end

  // per-set state in flops
  logic [SETS-1:0][WAYS-2:0] plru_state;

  // D3
  logic d3_lookup;
  logic d3_token;
  logic [ENTRY_BITS-1:0] d3_entry;
  logic [WAYS-1:0][DIR_DATA_BITS-1:0] d3_data;
  logic [WAYS-1:0][CHECK_BITS-1:0] d3_syndrome;
  logic [WAYS-1:0] d3_single;
  logic [WAYS-1:0] d3_double;
  logic [WAYS-1:0] d3_hit;
  logic [WAYS-2:0] d3_plru;
  logic d3_poison_flag;
  logic [WAYS-1:0] d3_held;
  logic [HISTORY-1:0] d3_same_set;
  logic [HISTORY-1:0] d3_same_line;
  logic d3_read_shared;
  logic d3_read_unique;
  logic d3_read_once;
  logic d3_evict;
  logic d3_reserved;
  logic [AGENTS-1:0] d3_requester;
  logic d3_victim_replay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d3_lookup <= 1'b0;
      d3_token <= 1'b0;
    end else begin
      d3_lookup <= d2_lookup;
      d3_token <= d2_token;
    end
  end

  always_ff @(posedge clk) begin
    d3_entry <= d2_entry;
    d3_line <= d2_line;
    d3_data <= d2_data;
    d3_syndrome <= d2_syndrome;
    d3_single <= d2_single;
    d3_double <= d2_double;
    d3_hit <= d2_hit;
    d3_plru <= plru_state[d2_line[SET_LSB+:SET_BITS]];
    d3_poison_flag <= poison_flags[d2_line[SET_LSB+:SET_BITS]];
    d3_held <= d2_held_ways;
    d3_same_set <= d2_same_set;
    d3_same_line <= d2_same_line;
    d3_read_shared <= d2_opcode == OP_READ_SHARED;
    d3_read_unique <= d2_opcode == OP_READ_UNIQUE || d2_opcode == OP_CLEAN_UNIQUE;
    d3_read_once <= d2_opcode == OP_READ_ONCE;
    d3_evict <= d2_opcode == OP_EVICT;
    d3_reserved <= d2_opcode > OP_EVICT;
    d3_requester <= AGENTS'(1) << d2_agent;
    d3_victim_replay <= d2_victim_replay || victim_on_d2;
  end

  // merge the writes of the lookups ahead, youngest last so that it wins
  logic [WAYS-1:0] merged_valid;
  logic [WAYS-1:0] merged_single;
  logic [WAYS-1:0] merged_double;
  logic [WAYS-1:0] stored_hit;
  logic [HISTORY-1:0][WAYS-1:0] history_hit;
  logic [WAYS-1:0] overwritten;
  logic poisoned_before;
  logic [WAYS-2:0] plru_current;
  logic [WAYS-1:0] excluded;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      merged_valid[way] = state_valid(d3_data[way][STATE_LSB+:2]);
    end
    merged_single = d3_single;
    merged_double = d3_double;
    stored_hit = d3_hit;
    history_hit = '0;
    overwritten = '0;
    poisoned_before = d3_poison_flag;
    plru_current = d3_plru;
    excluded = d3_held;
    for (int age = HISTORY - 1; age >= 0; age--) begin
      if (d3_same_set[age]) begin
        overwritten = history_write[age] | {WAYS{history_token[age]}};
        merged_valid = merged_valid & ~overwritten;
        if (state_valid(history_state[age])) begin
          merged_valid = merged_valid | history_write[age];
        end
        merged_single = merged_single & ~overwritten & ~history_correct[age];
        merged_double = merged_double & ~overwritten;
        stored_hit = stored_hit & ~overwritten;
        for (int older = age + 1; older < HISTORY; older++) begin
          history_hit[older] = history_hit[older] & ~overwritten;
        end
        if (d3_same_line[age] && state_valid(history_state[age])) begin
          history_hit[age] = history_write[age];
        end
        if (history_token[age]) begin
          poisoned_before = 1'b0;
        end
        if (history_poison[age]) begin
          poisoned_before = 1'b1;
        end
        if (history_lookup[age]) begin
          plru_current = history_plru[age];
        end
        excluded = excluded | history_hold[age];
      end
    end
  end

  // hit entry
  logic [WAYS-1:0] merged_hit;
  logic hit;
  logic [WAY_BITS-1:0] hit_way;
  logic [1:0] hit_state;
  logic [AGENTS-1:0] hit_presence;

  always_comb begin
    merged_hit = stored_hit;
    hit_state = '0;
    hit_presence = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (stored_hit[way]) begin
        hit_state = hit_state | d3_data[way][STATE_LSB+:2];
        hit_presence = hit_presence | d3_data[way][PRESENCE_LSB+:AGENTS];
      end
    end
    for (int age = 0; age < HISTORY; age++) begin
      merged_hit = merged_hit | history_hit[age];
      if (|history_hit[age]) begin
        hit_state = hit_state | history_state[age];
        hit_presence = hit_presence | history_presence[age];
      end
    end
  end

  assign hit = |merged_hit;
  assign hit_way = lowest_way(merged_hit);

  // opcode table
  logic allocate;
  logic update;
  logic [1:0] new_state;
  logic [AGENTS-1:0] new_presence;
  logic [AGENTS-1:0] snoop_mask;
  logic [1:0] snoop_opcode;
  logic [1:0] grant;

  sf_dir_action u_action (
    .read_shared(d3_read_shared),
    .read_unique(d3_read_unique),
    .read_once(d3_read_once),
    .evict(d3_evict),
    .requester(d3_requester),
    .hit(hit),
    .hit_state(hit_state),
    .hit_presence(hit_presence),
    .allocate(allocate),
    .update(update),
    .new_state(new_state),
    .new_presence(new_presence),
    .snoop_mask(snoop_mask),
    .snoop_opcode(snoop_opcode),
    .grant(grant)
  );

  // victim: lowest free way, else the pseudo-LRU way among those not excluded
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] eligible;
  logic any_free;
  logic any_eligible;
  logic [WAY_BITS-1:0] plru_victim;
  logic [WAYS-2:0] plru_next;
  logic [WAY_BITS-1:0] victim_way;
  logic [DIR_TAG_BITS-1:0] victim_tag;
  logic [AGENTS-1:0] victim_presence;
  logic [WAY_BITS-1:0] use_way;
  logic touch;

  assign free_ways = ~merged_valid & ~excluded;
  assign eligible = ~excluded;
  assign any_free = |free_ways;
  assign any_eligible = |eligible;

  sf_plru_tree u_plru (
    .state(plru_current),
    .eligible(eligible),
    .access_valid(touch),
    .access_way(use_way),
    .victim(plru_victim),
    .next_state(plru_next)
  );

  assign victim_way = any_free ? lowest_way(free_ways) : plru_victim;
  assign victim_tag = d3_data[victim_way][DIR_TAG_BITS-1:0];
  assign victim_presence = d3_data[victim_way][PRESENCE_LSB+:AGENTS];
  assign use_way = hit ? hit_way : victim_way;

  // outcome
  logic checked;
  logic double_now;
  logic poisoned;
  logic replay;
  logic proceed;
  logic holds;
  logic own_write;
  logic evicting;
  logic evicts;
  logic report_uncorrected;
  logic report_corrected;
  logic [WAY_BITS-1:0] single_way;
  logic [WAY_BITS-1:0] double_way;
  logic [WAY_BITS-1:0] error_way;
  logic inject_apply;
  logic inject_taken;

  assign checked = d3_lookup && !d3_reserved;
  assign double_now = |merged_double;
  assign poisoned = poisoned_before || double_now;
  assign replay = checked && !poisoned && (d3_victim_replay || victim_on_d3 || (allocate && !any_eligible));
  assign proceed = checked && !poisoned && !replay;
  assign holds = proceed && (hit || allocate);
  assign own_write = proceed && (update || allocate);
  assign touch = holds;
  assign evicting = proceed && allocate && !any_free;
  assign evicts = evicting && |victim_presence;
  assign report_uncorrected = checked && !poisoned_before && double_now;
  assign report_corrected = checked && !poisoned && |merged_single;
  assign single_way = lowest_way(merged_single);
  assign double_way = lowest_way(merged_double);
  assign error_way = double_now ? double_way : single_way;
  assign inject_apply = own_write && inject_arm && !inject_taken;

  // D3 snoops, offered before S1 when S1 ends on a clk_div2 edge
  assign d3_snoop_mask = proceed ? snoop_mask : '0;
  assign d3_snoop_opcode = snoop_opcode;
  assign d3_victim_valid = evicts;
  assign d3_victim_mask = evicting ? victim_presence : '0;
  assign d3_victim_address = {victim_tag[DIR_TAG_BITS-1:SET_LSB], d3_line[SET_LSB+:SET_BITS], victim_tag[SET_LSB-1:0]};

  // S1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      history_lookup <= '0;
      history_token <= '0;
      history_poison <= '0;
      history_write <= '0;
      history_correct <= '0;
      history_hold <= '0;
      s1_write <= 1'b0;
      s1_inject <= 1'b0;
      s1_correction_data <= '0;
      result_replay <= 1'b0;
      result_holds_way <= 1'b0;
      result_directory_write <= 1'b0;
      result_victim_valid <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrected <= 1'b0;
    end else begin
      history_lookup <= {history_lookup[HISTORY-2:0], d3_lookup};
      history_token <= {history_token[HISTORY-2:0], d3_token};
      history_poison <= {history_poison[HISTORY-2:0], report_uncorrected};
      history_write <= {history_write[HISTORY-2:0], own_write ? WAYS'(1) << use_way : WAYS'(0)};
      history_correct <= {history_correct[HISTORY-2:0], report_corrected ? WAYS'(1) << single_way : WAYS'(0)};
      history_hold <= {history_hold[HISTORY-2:0], holds ? WAYS'(1) << use_way : WAYS'(0)};
      s1_write <= own_write || report_corrected || d3_token;
      s1_inject <= inject_apply;
      s1_correction_data <= report_corrected ? d3_data[single_way] : '0;
      result_replay <= replay;
      result_holds_way <= holds;
      result_directory_write <= own_write;
      result_victim_valid <= d3_victim_valid;
      event_corrected <= report_corrected;
      event_uncorrected <= report_uncorrected;
    end
  end

  always_ff @(posedge clk) begin
    history_state <= {history_state[HISTORY-2:0], new_state};
    history_presence <= {history_presence[HISTORY-2:0], new_presence};
    history_plru <= {history_plru[HISTORY-2:0], plru_next};
    history_line <= {history_line[0], d3_line};
    s1_inject_double <= inject_double;
    s1_inject_bit <= inject_bit;
    result_entry <= d3_entry;
    result_way <= holds ? use_way : '0;
    result_snoop_mask <= d3_snoop_mask;
    result_snoop_opcode <= d3_snoop_opcode;
    result_grant <= proceed ? grant : GRANT_NONE;
    if (d3_reserved) begin
      result_status <= STATUS_OPCODE_ERROR;
    end else if (poisoned) begin
      result_status <= STATUS_POISON;
    end else begin
      result_status <= STATUS_OK;
    end
    result_victim_address <= d3_victim_address;
    result_victim_mask <= victim_presence;
    event_way <= error_way;
    event_syndrome <= d3_syndrome[error_way];
  end

  // victim lines against the lookups behind
  assign victim_on_d1 = result_victim_valid && result_victim_address == d1_line;
  assign victim_on_d2 = result_victim_valid && result_victim_address == d2_line;
  assign victim_on_d3 = result_victim_valid && result_victim_address == d3_line;

  // per-set state written from S1, one clock gate a set
  // The gate opens only for the set that S1 writes, so the registers need no
  // hold path.
  logic [SET_BITS-1:0] s1_set;
  logic [WAYS-2:0] plru_data;

  assign s1_set = history_line[0][SET_LSB+:SET_BITS];
  assign plru_data = core_reset ? '0 : history_plru[0];

  for (genvar set = 0; set < SETS; set++) begin : g_plru
    logic load;
    logic gated_clock;

    assign load = core_reset || (history_lookup[0] && s1_set == SET_BITS'(set));

    sf_clock_gate u_gate (
      .clock(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      plru_state[set] <= plru_data;
    end
  end

  // poison flags, one clock gate for eight sets
  localparam int POISON_GROUP = 8;
  localparam int GROUP_BITS = SET_BITS - $clog2(POISON_GROUP);

  for (genvar group = 0; group < SETS / POISON_GROUP; group++) begin : g_poison
    logic load;
    logic gated_clock;

    assign load = core_reset
      || ((history_poison[0] || history_token[0]) && s1_set[SET_BITS-1-:GROUP_BITS] == GROUP_BITS'(group));

    sf_clock_gate u_gate (
      .clock(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int member = 0; member < POISON_GROUP; member++) begin
        if (core_reset) begin
          poison_flags[group * POISON_GROUP + member] <= 1'b0;
        end else if (history_poison[0] && s1_set == SET_BITS'(group * POISON_GROUP + member)) begin
          poison_flags[group * POISON_GROUP + member] <= 1'b1;
        end else if (history_token[0] && s1_set == SET_BITS'(group * POISON_GROUP + member)) begin
          poison_flags[group * POISON_GROUP + member] <= 1'b0;
        end
      end
    end
  end

  // injection handshake
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_taken <= 1'b0;
    end else if (!inject_arm) begin
      inject_taken <= 1'b0;
    end else if (inject_apply) begin
      inject_taken <= 1'b1;
    end
  end

  // used is read at clk_div2 edges, like done
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_used <= 1'b0;
    end else if (!div2_last) begin
      inject_used <= inject_taken && inject_arm;
    end
  end

  // outputs
  assign result_valid = history_lookup[0];
  assign event_lookup = history_lookup[0];
  assign event_update = result_directory_write;
  assign event_replay = result_replay;
  assign event_eviction = result_victim_valid;
  assign event_set = history_line[0][SET_LSB+:SET_BITS];
  assign event_poison_cleared = history_token[0];
  assign event_poison_cleared_set = history_line[0][SET_LSB+:SET_BITS];

endmodule
