module sf_trk_snoop_port
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic flush,
  input  logic div2_last,
  input  logic [LANES-1:0] credit_available,

  // D3 source
  input  logic [AGENTS_PER_PORT-1:0] d3_mask,
  input  logic [ENTRY_BITS-1:0] d3_entry,
  input  logic [LINE_BITS-1:0] d3_address,
  input  logic [TAG_BITS-1:0] d3_tag,
  input  logic [AGENT_BITS-1:0] d3_agent,
  input  logic [1:0] d3_opcode,
  input  logic d3_victim,

  // S1 source
  input  logic s1_valid,
  input  logic [AGENTS_PER_PORT-1:0] s1_mask,
  input  logic [ENTRY_BITS-1:0] s1_entry,
  input  logic [LINE_BITS-1:0] s1_address,
  input  logic [TAG_BITS-1:0] s1_tag,
  input  logic [AGENT_BITS-1:0] s1_agent,
  input  logic [1:0] s1_opcode,
  input  logic s1_victim,

  // entry fields for queued snoops
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  input  logic [ENTRIES-1:0][AGENT_BITS-1:0] entry_agent,
  input  logic [ENTRIES-1:0][1:0] entry_snoop_opcode,
  input  logic [ENTRIES-1:0] entry_victim,

  output logic [LANES-1:0] offer_valid,
  output logic [LANES-1:0][SNOOP_BITS-1:0] offer_data,
  output logic [ENTRIES-1:0] queued,
  output logic [1:0] sent_count
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int SOURCE_BITS = TAG_BITS + AGENT_BITS + 1 + 2 + ENTRY_BITS + LINE_BITS;

  function automatic logic [SNOOP_BITS-1:0] snoop_message(
    input logic [SOURCE_BITS-1:0] source,
    input logic [1:0] target
  );
    logic [TAG_BITS-1:0] tag;
    logic [AGENT_BITS-1:0] agent;
    logic victim;
    logic [1:0] opcode;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0] address;
    {tag, agent, victim, opcode, entry, address} = source;
    return {11'd0, tag, agent, victim, opcode, entry, target, address};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] agent_index(input logic [AGENTS_PER_PORT-1:0] select);
    return {select[3] || select[2], select[3] || select[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // age-ordered queue of entries with snoops for this port, head in slot 0
  // Each entry appears at most once, so a depth of ENTRIES never overflows.
  logic [ENTRIES-1:0] slot_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] slot_entry;
  logic [ENTRIES-1:0][AGENTS_PER_PORT-1:0] slot_mask;
  logic [COUNT_BITS-1:0] slot_count;

  // one entry mux per port
  // The head's fields are read in the second half of each clk_div2 cycle and
  // held, so that the first half can read the second slot through the same mux.
  logic head_held_valid;
  logic [SOURCE_BITS-1:0] head_held;
  logic pick_cycle;
  logic [ENTRY_BITS-1:0] mux_entry;
  logic [SOURCE_BITS-1:0] mux_source;
  logic [SOURCE_BITS-1:0] head_source;
  logic [SOURCE_BITS-1:0] s1_source;

  assign pick_cycle = !div2_last;
  assign mux_entry = pick_cycle && head_held_valid ? slot_entry[1] : slot_entry[0];

  always_comb begin
    mux_source = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      mux_source = mux_source | ({SOURCE_BITS{mux_entry == ENTRY_BITS'(entry)}}
        & {entry_tag[entry], entry_agent[entry], entry_victim[entry], entry_snoop_opcode[entry],
        ENTRY_BITS'(entry), entry_address[entry]});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush || pick_cycle) begin
      head_held_valid <= 1'b0;
    end else begin
      head_held_valid <= slot_valid[0];
    end
  end

  // the held head is read only while head_held_valid, which the same edges load
  logic head_clock;

  sf_clock_gate u_head_gate (
    .clock(clk),
    .enable(!pick_cycle && slot_valid[0]),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_held <= mux_source;
  end

  assign head_source = head_held_valid ? head_held : mux_source;
  assign s1_source = {s1_tag, s1_agent, s1_victim, s1_opcode, s1_entry, s1_address};

  // pick, in the first clk_core cycle of each clk_div2 cycle
  // The candidates are taken oldest first: the two queue heads, the S1 result
  // and the D3 result. D3 comes last, so its lanes depend only on registers and
  // its mask reaches the offer registers through a few gates.
  logic pick_enable;
  logic [LANES-1:0] lane_open;
  logic [AGENTS_PER_PORT-1:0] d3_taken;
  logic [AGENTS_PER_PORT-1:0] head_candidates;
  logic [AGENTS_PER_PORT-1:0] next_candidates;
  logic [AGENTS_PER_PORT-1:0] s1_candidates;
  logic [AGENTS_PER_PORT-1:0] d3_candidates;
  logic [3*AGENTS_PER_PORT-1:0] older;
  logic [3*AGENTS_PER_PORT-1:0] older_first;
  logic [3*AGENTS_PER_PORT-1:0] older_rest;
  logic [3*AGENTS_PER_PORT-1:0] older_second;
  logic [AGENTS_PER_PORT-1:0] d3_first;
  logic [AGENTS_PER_PORT-1:0] d3_rest;
  logic [AGENTS_PER_PORT-1:0] d3_second;
  logic [4*AGENTS_PER_PORT-1:0] first;
  logic [4*AGENTS_PER_PORT-1:0] second;
  logic [LANES-1:0][4*AGENTS_PER_PORT-1:0] lane_pick;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][SNOOP_BITS-1:0] lane_message;
  logic [SOURCE_BITS-1:0] d3_source;

  assign pick_enable = pick_cycle && !flush;
  assign lane_open = pick_enable ? credit_available : '0;

  assign head_candidates = slot_valid[0] ? slot_mask[0] : '0;
  assign next_candidates = slot_valid[1] ? slot_mask[1] : '0;
  assign s1_candidates = s1_valid ? s1_mask & ~d3_taken : '0;
  assign d3_candidates = pick_cycle ? d3_mask : '0;
  assign d3_source = {d3_tag, d3_agent, d3_victim, d3_opcode, d3_entry, d3_address};

  assign older = {s1_candidates, next_candidates, head_candidates};
  assign older_first = older & (~older + 1'b1);
  assign older_rest = older & ~older_first;
  assign older_second = older_rest & (~older_rest + 1'b1);
  assign d3_first = d3_candidates & (~d3_candidates + 1'b1);
  assign d3_rest = d3_candidates & ~d3_first;
  assign d3_second = d3_rest & (~d3_rest + 1'b1);

  always_comb begin
    first = {d3_first, older_first};
    second = {AGENTS_PER_PORT'(0), older_second};
    if (older == '0) begin
      second = {d3_second, (3*AGENTS_PER_PORT)'(0)};
    end else if (older_rest == '0) begin
      second = {d3_first, (3*AGENTS_PER_PORT)'(0)};
    end
    if (older != '0) begin
      first[3*AGENTS_PER_PORT+:AGENTS_PER_PORT] = '0;
    end
  end

  always_comb begin
    lane_pick[0] = lane_open[0] ? first : '0;
    lane_pick[1] = '0;
    if (lane_open[1]) begin
      lane_pick[1] = lane_open[0] ? second : first;
    end
  end

  // the source of a lane is chosen from the older candidates alone
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [AGENTS_PER_PORT-1:0] target_select;
      logic [SOURCE_BITS-1:0] source;
      target_select = lane_pick[lane][0+:AGENTS_PER_PORT]
        | lane_pick[lane][AGENTS_PER_PORT+:AGENTS_PER_PORT]
        | lane_pick[lane][2*AGENTS_PER_PORT+:AGENTS_PER_PORT]
        | lane_pick[lane][3*AGENTS_PER_PORT+:AGENTS_PER_PORT];
      if (|lane_pick[lane][0+:AGENTS_PER_PORT]) begin
        source = head_source;
      end else if (|lane_pick[lane][AGENTS_PER_PORT+:AGENTS_PER_PORT]) begin
        source = mux_source;
      end else if (|lane_pick[lane][2*AGENTS_PER_PORT+:AGENTS_PER_PORT]) begin
        source = s1_source;
      end else begin
        source = d3_source;
      end
      lane_valid[lane] = target_select != '0;
      lane_message[lane] = snoop_message(source, agent_index(target_select));
    end
  end

  // offer registers
  // They are loaded only at clk_core edges that are not clk_div2 edges, so that
  // the port unit reads the same value in zero-delay simulation as in silicon.
  // An offer is sent at the clk_div2 edge that follows its load.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer_valid <= '0;
    end else if (pick_cycle) begin
      offer_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      offer_data <= lane_message;
    end
  end

  assign sent_count = div2_last ? 2'(offer_valid[0]) + 2'(offer_valid[1]) : 2'd0;

  // snoops of the next S1 result that were offered from D3
  logic [4*AGENTS_PER_PORT-1:0] taken;

  assign taken = lane_pick[0] | lane_pick[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d3_taken <= '0;
    end else begin
      d3_taken <= taken[3*AGENTS_PER_PORT+:AGENTS_PER_PORT];
    end
  end

  // queue update
  logic [AGENTS_PER_PORT-1:0] head_left;
  logic [AGENTS_PER_PORT-1:0] next_left;
  logic [AGENTS_PER_PORT-1:0] s1_left;
  logic pop_head;
  logic pop_next;
  logic push;
  logic [COUNT_BITS-1:0] kept_count;

  assign head_left = slot_mask[0] & ~taken[0+:AGENTS_PER_PORT];
  assign next_left = slot_mask[1] & ~taken[AGENTS_PER_PORT+:AGENTS_PER_PORT];
  assign s1_left = s1_candidates & ~taken[2*AGENTS_PER_PORT+:AGENTS_PER_PORT];
  assign pop_head = slot_valid[0] && head_left == '0;
  assign pop_next = pop_head && slot_valid[1] && next_left == '0;
  assign push = |s1_left;
  assign kept_count = slot_count - COUNT_BITS'(pop_head) - COUNT_BITS'(pop_next);

  logic [ENTRIES+1:0] shift_valid;
  logic [ENTRIES+1:0][ENTRY_BITS-1:0] shift_entry;
  logic [ENTRIES+1:0][AGENTS_PER_PORT-1:0] shift_mask;

  always_comb begin
    shift_valid = {2'b00, slot_valid};
    shift_entry = {{2{ENTRY_BITS'(0)}}, slot_entry};
    shift_mask = {{2{AGENTS_PER_PORT'(0)}}, slot_mask};
    shift_mask[0] = head_left;
    shift_mask[1] = next_left;
  end

  logic [ENTRIES-1:0] slot_valid_next;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] slot_entry_next;
  logic [ENTRIES-1:0][AGENTS_PER_PORT-1:0] slot_mask_next;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (pop_next) begin
        slot_valid_next[slot] = shift_valid[slot+2];
        slot_entry_next[slot] = shift_entry[slot+2];
        slot_mask_next[slot] = shift_mask[slot+2];
      end else if (pop_head) begin
        slot_valid_next[slot] = shift_valid[slot+1];
        slot_entry_next[slot] = shift_entry[slot+1];
        slot_mask_next[slot] = shift_mask[slot+1];
      end else begin
        slot_valid_next[slot] = shift_valid[slot];
        slot_entry_next[slot] = shift_entry[slot];
        slot_mask_next[slot] = shift_mask[slot];
      end
      if (push && kept_count == COUNT_BITS'(slot)) begin
        slot_valid_next[slot] = 1'b1;
        slot_entry_next[slot] = s1_entry;
        slot_mask_next[slot] = s1_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // slot fields, one clock gate for four slots
  // A slot's own load waits for the pick, so the gate decodes only the count:
  // a push lands at or below the count, and the first group also opens for
  // an S1 result with snoops for this port. Slots above the count are empty.
  localparam int SLOT_GROUP = 4;
  localparam int SLOT_GROUPS = (ENTRIES + SLOT_GROUP - 1) / SLOT_GROUP;

  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_slot_group
    logic load;
    logic gated_clock;

    if (group == 0) begin : g_first
      assign load = slot_count != '0 || (s1_valid && s1_mask != '0);
    end else begin : g_rest
      assign load = slot_count >= COUNT_BITS'(group * SLOT_GROUP);
    end

    sf_clock_gate u_gate (
      .clock(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int slot = group * SLOT_GROUP; slot < (group + 1) * SLOT_GROUP && slot < ENTRIES; slot++) begin
        slot_entry[slot] <= slot_entry_next[slot];
        slot_mask[slot] <= slot_mask_next[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      slot_count <= '0;
    end else begin
      slot_count <= kept_count + COUNT_BITS'(push);
    end
  end

  // entries waiting in this queue
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (core_reset || flush) begin
        queued[entry] <= 1'b0;
      end else if (push && s1_entry == ENTRY_BITS'(entry)) begin
        queued[entry] <= 1'b1;
      end else if ((pop_head && slot_entry[0] == ENTRY_BITS'(entry))
          || (pop_next && slot_entry[1] == ENTRY_BITS'(entry))) begin
        queued[entry] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!core_reset && !flush) begin
      assert (!(push && slot_count == COUNT_BITS'(ENTRIES) && !pop_head))
        else $error("snoop queue overflow");
      assert (!(pick_cycle && slot_valid[1] && !head_held_valid))
        else $error("second slot read without a held head");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(offer_valid[lane] && div2_last && !credit_available[lane]))
          else $error("snoop offered on lane %0d without credit", lane);
      end
      assert ((d3_taken & ~s1_mask) == '0 || !s1_valid)
        else $error("snoop offered at D3 is not in the S1 result");
    end
  end
`endif

endmodule
