module sf_intake
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic core_reset,
  input  logic div2_in_reset,
  input  logic init_done,
  input  logic link_fatal,
  input  logic link_reset_start,

  // home agent requests
  input  logic ha_req_valid,
  output logic ha_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ha_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // tracker view
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] entry_retiring,
  input  logic [ENTRIES-1:0] victim_reserved,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  input  logic [ENTRIES-1:0][AGENT_BITS-1:0] entry_agent,
  input  logic [ENTRIES-1:0][OPCODE_BITS-1:0] entry_opcode,
  input  logic [ENTRIES-1:0] replay_ready,
  input  logic [2:0] lookups_in_flight,
  input  logic s1_victim_valid,
  input  logic [LINE_BITS-1:0] s1_victim_address,
  input  logic write_slot,

  // I1 issue toward the directory pipeline
  output logic lookup_valid,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [LINE_BITS-1:0] lookup_address,
  output logic [OPCODE_BITS-1:0] lookup_opcode,
  output logic [AGENT_BITS-1:0] lookup_agent,
  output logic [TAG_BITS-1:0] lookup_tag,
  output logic lookup_replay,

  // allocation toward the tracker and the payload row
  output logic allocate_valid,
  output logic allocate_lookup,
  output logic [ENTRY_BITS-1:0] allocate_entry,
  output logic [ENTRIES-1:0] allocate_select,
  output logic allocate_waiting,
  output logic replay_issue,
  output logic payload_write,
  output logic [45:0] payload_write_data,

  output logic stall
);

  localparam int REQUEST_BITS = TAG_BITS + LINE_BITS + AGENT_BITS + OPCODE_BITS;

  // skid buffer, head in slot 0
  logic [1:0] slot_valid;
  logic [1:0][REQUEST_BITS-1:0] slot_request;
  logic [1:0] next_slot_valid;
  logic [1:0][REQUEST_BITS-1:0] next_slot_request;
  logic push;
  logic pop;

  assign push = ha_req_valid && ha_req_ready;

  always_comb begin
    next_slot_valid = slot_valid;
    next_slot_request = slot_request;
    if (pop) begin
      next_slot_valid[0] = slot_valid[1];
      next_slot_request[0] = slot_request[1];
      next_slot_valid[1] = 1'b0;
    end
    if (push) begin
      if (next_slot_valid[0]) begin
        next_slot_valid[1] = 1'b1;
        next_slot_request[1] = ha_req_data[REQUEST_BITS-1:0];
      end else begin
        next_slot_valid[0] = 1'b1;
        next_slot_request[0] = ha_req_data[REQUEST_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_request <= next_slot_request;
  end

  logic fatal_now;

  assign fatal_now = link_fatal || link_reset_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ha_req_ready <= 1'b0;
    end else begin
      ha_req_ready <= init_done && !div2_in_reset && !fatal_now && !next_slot_valid[1];
    end
  end

  logic [TAG_BITS-1:0] head_tag;
  logic [LINE_BITS-1:0] candidate_address;
  logic [AGENT_BITS-1:0] head_agent;
  logic [OPCODE_BITS-1:0] head_opcode;

  assign head_tag = slot_request[0][REQ_TAG_LSB+:TAG_BITS];
  assign head_agent = slot_request[0][REQ_AGENT_LSB+:AGENT_BITS];
  assign head_opcode = slot_request[0][REQ_OPCODE_LSB+:OPCODE_BITS];

  // free entries, lowest first
  // The victim entry that S1 takes this cycle is still free but is not
  // allocated. The reserve rule already counts it, so the count keeps it.
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] allocatable;
  logic [ENTRY_BITS-1:0] free_count;
  logic [ENTRY_BITS-1:0] lowest_free;

  assign entry_free = ~entry_valid;
  assign allocatable = entry_free & ~victim_reserved;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + ENTRY_BITS'(entry_free[entry]);
    end
  end

  logic [ENTRIES-1:0] free_select;
  logic any_free;

  sf_trk_first_one #(
    .WIDTH(ENTRIES)
  ) u_free_pick (
    .bits(allocatable),
    .first(free_select),
    .any(any_free)
  );

  always_comb begin
    lowest_free = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lowest_free = lowest_free | (free_select[entry] ? ENTRY_BITS'(entry) : ENTRY_BITS'(0));
    end
  end

  // replay staging
  // A woken entry is picked in one cycle and copied here in the next, so that
  // the conflict check starts from a register and not from a 32-way mux.
  logic pick_valid;
  logic [ENTRIES-1:0] pick_select;
  logic stage_valid;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [ENTRIES-1:0] stage_select;
  logic [TAG_BITS-1:0] stage_tag;
  logic [AGENT_BITS-1:0] stage_agent;
  logic [OPCODE_BITS-1:0] stage_opcode;
  logic [ENTRIES-1:0] replay_first;
  logic replay_waiting;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [LINE_BITS-1:0] pick_address;
  logic [TAG_BITS-1:0] pick_tag;
  logic [AGENT_BITS-1:0] pick_agent;
  logic [OPCODE_BITS-1:0] pick_opcode;

  sf_trk_first_one #(
    .WIDTH(ENTRIES)
  ) u_replay_pick (
    .bits(replay_ready),
    .first(replay_first),
    .any(replay_waiting)
  );

  always_comb begin
    pick_entry = '0;
    pick_address = '0;
    pick_tag = '0;
    pick_agent = '0;
    pick_opcode = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_select[entry]) begin
        pick_entry = pick_entry | ENTRY_BITS'(entry);
        pick_address = pick_address | entry_address[entry];
        pick_tag = pick_tag | entry_tag[entry];
        pick_agent = pick_agent | entry_agent[entry];
        pick_opcode = pick_opcode | entry_opcode[entry];
      end
    end
  end

  // I1 candidate
  // New requests wait while any replay is ready, so a woken replay always goes first.
  logic candidate_valid;
  logic candidate_replay;
  logic [ENTRIES-1:0] candidate_self;

  assign candidate_replay = stage_valid;
  assign candidate_valid = stage_valid || (slot_valid[0] && !replay_waiting);
  assign candidate_self = stage_valid ? stage_select : '0;

  // conflict check
  // The victim that S1 takes this cycle is not in an entry yet, so it is compared
  // directly. A victim entry whose last response lands this cycle is left out.
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] line_blocks;
  logic victim_match;
  logic conflict;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_match[entry] = entry_address[entry] == candidate_address;
    end
  end

  assign line_blocks = line_match & entry_valid & ~entry_retiring & ~candidate_self;
  assign victim_match = s1_victim_valid && s1_victim_address == candidate_address;
  assign conflict = |line_blocks || victim_match;

  // victim reserve
  logic [ENTRY_BITS-1:0] reserve_new;
  logic [ENTRY_BITS-1:0] reserve_replay;
  logic reserve_ok;

  assign reserve_new = ENTRY_BITS'(lookups_in_flight) + ENTRY_BITS'(2);
  assign reserve_replay = ENTRY_BITS'(lookups_in_flight) + ENTRY_BITS'(1);
  assign reserve_ok = candidate_replay ? free_count >= reserve_replay : free_count >= reserve_new;

  // issue
  logic issue;
  logic allocate_after_fatal;

  assign issue = candidate_valid && !conflict && reserve_ok && !write_slot && !fatal_now;
  assign allocate_after_fatal = link_fatal && slot_valid[0] && any_free;
  assign pop = (issue && !candidate_replay) || allocate_after_fatal;

  assign lookup_valid = issue;
  assign lookup_replay = candidate_replay;
  assign lookup_entry = candidate_replay ? stage_entry : lowest_free;
  assign lookup_address = candidate_address;
  assign lookup_opcode = candidate_replay ? stage_opcode : head_opcode;
  assign lookup_agent = candidate_replay ? stage_agent : head_agent;
  assign lookup_tag = candidate_replay ? stage_tag : head_tag;

  assign allocate_valid = pop;
  assign allocate_lookup = !link_fatal;
  assign allocate_entry = lowest_free;
  assign allocate_select = free_select;
  assign allocate_waiting = slot_valid[0];
  assign replay_issue = issue && candidate_replay;
  assign payload_write = pop;
  assign payload_write_data = {30'd0, head_opcode, head_agent, head_tag};

  assign stall = candidate_valid && conflict && !fatal_now;

  logic stage_valid_next;

  assign stage_valid_next = !fatal_now && (pick_valid || (stage_valid && !replay_issue));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      pick_valid <= !fatal_now && !pick_valid && !stage_valid && replay_waiting;
      stage_valid <= stage_valid_next;
    end
  end

  // The candidate line has its own register, so that the compare starts from a flop.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      candidate_address <= pick_address;
    end else if (!stage_valid_next) begin
      candidate_address <= next_slot_request[0][REQ_LINE_LSB+:LINE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_select <= replay_first;
    end
    if (pick_valid) begin
      stage_entry <= pick_entry;
      stage_select <= pick_select;
      stage_tag <= pick_tag;
      stage_agent <= pick_agent;
      stage_opcode <= pick_opcode;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!core_reset && pop) begin
      assert (any_free)
        else $error("intake allocated with no free entry");
    end
  end
`endif

endmodule
