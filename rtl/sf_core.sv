module sf_core
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic scan_en,

  // reset and phase from sf_clock_reset
  input  logic core_reset,
  input  logic div2_in_reset,
  input  logic div4_in_reset,
  input  logic link_reset_start,
  input  logic div2_last,
  input  logic div4_last,

  // home agent
  input  logic ha_req_valid,
  output logic ha_req_ready,
  input  logic [63:0] ha_req_data,
  output logic ha_cpl_valid,
  input  logic ha_cpl_ready,
  output logic [COMPLETION_BITS-1:0] ha_cpl_data,
  input  logic ha_ack_valid,
  input  logic [ENTRY_BITS-1:0] ha_ack_entry,

  // port units: offers, credits, responses
  output logic [PORTS-1:0][LANES-1:0] offer_valid,
  output logic [PORTS-1:0][LANES-1:0][SNOOP_BITS-1:0] offer_data,
  input  logic [PORTS-1:0][LANES-1:0] credit_available,
  input  logic [PORTS-1:0][LANES-1:0] credit_overflow,
  input  logic [PORTS-1:0][LANES-1:0] rsp_valid,
  input  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] rsp_entry,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_agent,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_kind,

  // AXI unit
  input  logic [11:2] csr_read_address,
  output logic [31:0] csr_read_data,
  input  logic ctrl_event_enable,
  input  logic ctrl_corrected_report_enable,
  input  logic ctrl_uncorrected_report_mask,
  input  logic inject_arm,
  input  logic inject_double,
  input  logic [5:0] inject_bit,
  output logic inject_used,
  input  logic poison_clear_request,
  input  logic [SET_BITS-1:0] poison_clear_set,
  output logic poison_clear_done,
  output logic status_init_done,
  output logic status_link_fatal,
  output logic status_poison_any,
  output logic [5:0] status_occupancy,

  // RAS unit
  output logic record_valid,
  output logic [RECORD_BITS-1:0] record_data,
  input  logic record_room
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  // link state
  logic link_fatal;
  logic fatal_now;

  assign fatal_now = link_fatal || link_reset_start;

  // intake to tracker and directory pipeline
  logic lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [LINE_BITS-1:0] lookup_address;
  logic [OPCODE_BITS-1:0] lookup_opcode;
  logic [AGENT_BITS-1:0] lookup_agent;
  logic [TAG_BITS-1:0] lookup_tag;
  logic lookup_replay;
  logic allocate_valid;
  logic allocate_lookup;
  logic [ENTRY_BITS-1:0] allocate_entry;
  logic [ENTRIES-1:0] allocate_select;
  logic allocate_waiting;
  logic replay_issue;
  logic payload_write;
  logic [45:0] payload_write_data;
  logic stall;
  logic write_slot;
  logic init_done;

  // tracker view
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_victim;
  logic [ENTRIES-1:0] entry_retiring;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] replay_ready;
  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_address;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][AGENT_BITS-1:0] entry_agent;
  logic [ENTRIES-1:0][OPCODE_BITS-1:0] entry_opcode;
  logic [ENTRIES-1:0][1:0] entry_snoop_opcode;
  logic [ENTRIES-1:0][1:0] entry_status;
  logic [ENTRIES-1:0][1:0] entry_grant;
  logic [ENTRIES-1:0] entry_data;
  logic [ENTRIES-1:0][3:0] entry_snoop_count;
  logic [ENTRY_BITS-1:0] occupancy;
  logic [2:0] lookups_in_flight;

  // directory pipeline results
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic result_directory_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic result_victim_valid;
  logic [LINE_BITS-1:0] result_victim_address;
  logic [AGENTS-1:0] result_victim_mask;
  logic [AGENTS-1:0] d3_snoop_mask;
  logic [1:0] d3_snoop_opcode;
  logic d3_victim_valid;
  logic [AGENTS-1:0] d3_victim_mask;
  logic [LINE_BITS-1:0] d3_victim_address;
  logic [ENTRIES-1:0] victim_reserved;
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

  // snoop build
  logic [AGENTS-1:0] d3_source_mask;
  logic [ENTRY_BITS-1:0] d3_source_entry;
  logic [LINE_BITS-1:0] d3_source_address;
  logic [TAG_BITS-1:0] d3_source_tag;
  logic [AGENT_BITS-1:0] d3_source_agent;
  logic [1:0] d3_source_opcode;
  logic d3_source_victim;
  logic s1_snoop_valid;
  logic [AGENTS-1:0] s1_snoop_mask;
  logic [ENTRY_BITS-1:0] s1_snoop_entry;
  logic [LINE_BITS-1:0] s1_snoop_address;
  logic [TAG_BITS-1:0] s1_snoop_tag;
  logic [AGENT_BITS-1:0] s1_snoop_agent;
  logic [1:0] s1_snoop_opcode;
  logic s1_snoop_victim;
  logic [ENTRIES-1:0] snoop_queued;
  logic [3:0] snoops_sent;
  logic [PORTS-1:0][LANES-1:0] snoop_leaving;
  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] snoop_leaving_entry;

  // completion
  logic read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRIES-1:0] read_select;
  logic [45:0] payload_read_data;
  logic handshake_valid;
  logic [ENTRY_BITS-1:0] handshake_entry;

  // records
  logic [PORTS-1:0][LANES-1:0] response_lost;
  logic stray_ack;
  logic [ENTRY_BITS-1:0] stray_ack_entry;

  sf_intake #(
    .ENTRIES(ENTRIES)
  ) u_intake (
    .clk(clk),
    .core_reset(core_reset),
    .div2_in_reset(div2_in_reset),
    .init_done(init_done),
    .link_fatal(link_fatal),
    .link_reset_start(link_reset_start),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .entry_valid(entry_valid),
    .entry_retiring(entry_retiring),
    .victim_reserved(victim_reserved),
    .entry_address(entry_address),
    .entry_tag(entry_tag),
    .entry_agent(entry_agent),
    .entry_opcode(entry_opcode),
    .replay_ready(replay_ready),
    .lookups_in_flight(lookups_in_flight),
    .s1_victim_valid(result_valid && result_victim_valid),
    .s1_victim_address(result_victim_address),
    .write_slot(write_slot),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_agent(lookup_agent),
    .lookup_tag(lookup_tag),
    .lookup_replay(lookup_replay),
    .allocate_valid(allocate_valid),
    .allocate_lookup(allocate_lookup),
    .allocate_entry(allocate_entry),
    .allocate_select(allocate_select),
    .allocate_waiting(allocate_waiting),
    .replay_issue(replay_issue),
    .payload_write(payload_write),
    .payload_write_data(payload_write_data),
    .stall(stall)
  );

  sf_sram_payload #(
    .ENTRIES(ENTRIES),
    .ADDRESS_BITS(ENTRY_BITS)
  ) u_payload (
    .clk(clk),
    .scan_mode(scan_mode),
    .write_enable(payload_write),
    .write_address(allocate_entry),
    .write_data(payload_write_data),
    .read_enable(read_valid),
    .read_address(read_entry),
    .read_data(payload_read_data)
  );

  sf_dir_pipe u_dir (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .div2_last(div2_last),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_agent(lookup_agent),
    .lookup_replay(lookup_replay),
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

  sf_tracker #(
    .ENTRIES(ENTRIES)
  ) u_tracker (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .link_reset_start(link_reset_start),
    .div2_last(div2_last),
    .div2_in_reset(div2_in_reset),
    .link_fatal(link_fatal),
    .allocate_valid(allocate_valid),
    .allocate_lookup(allocate_lookup),
    .allocate_select(allocate_select),
    .allocate_waiting(allocate_waiting),
    .replay_issue(replay_issue),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_address(lookup_address),
    .lookup_opcode(lookup_opcode),
    .lookup_agent(lookup_agent),
    .lookup_tag(lookup_tag),
    .lookups_in_flight(lookups_in_flight),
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
    .result_victim_valid(result_victim_valid),
    .result_victim_address(result_victim_address),
    .result_victim_mask(result_victim_mask),
    .victim_reserved(victim_reserved),
    .d3_source_mask(d3_source_mask),
    .d3_source_entry(d3_source_entry),
    .d3_source_address(d3_source_address),
    .d3_source_tag(d3_source_tag),
    .d3_source_agent(d3_source_agent),
    .d3_source_opcode(d3_source_opcode),
    .d3_source_victim(d3_source_victim),
    .s1_snoop_valid(s1_snoop_valid),
    .s1_snoop_mask(s1_snoop_mask),
    .s1_snoop_entry(s1_snoop_entry),
    .s1_snoop_address(s1_snoop_address),
    .s1_snoop_tag(s1_snoop_tag),
    .s1_snoop_agent(s1_snoop_agent),
    .s1_snoop_opcode(s1_snoop_opcode),
    .s1_snoop_victim(s1_snoop_victim),
    .snoop_queued(snoop_queued),
    .snoop_leaving(snoop_leaving),
    .snoop_leaving_entry(snoop_leaving_entry),
    .rsp_valid(rsp_valid),
    .rsp_entry(rsp_entry),
    .rsp_agent(rsp_agent),
    .rsp_kind(rsp_kind),
    .response_lost(response_lost),
    .read_valid(read_valid),
    .read_select(read_select),
    .handshake_valid(handshake_valid),
    .handshake_entry(handshake_entry),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry),
    .stray_ack(stray_ack),
    .stray_ack_entry(stray_ack_entry),
    .entry_valid(entry_valid),
    .entry_victim(entry_victim),
    .entry_retiring(entry_retiring),
    .entry_done(entry_done),
    .replay_ready(replay_ready),
    .entry_address(entry_address),
    .entry_tag(entry_tag),
    .entry_agent(entry_agent),
    .entry_opcode(entry_opcode),
    .entry_snoop_opcode(entry_snoop_opcode),
    .entry_status(entry_status),
    .entry_grant(entry_grant),
    .entry_data(entry_data),
    .entry_snoop_count(entry_snoop_count),
    .occupancy(occupancy)
  );

  sf_snoop_build #(
    .ENTRIES(ENTRIES)
  ) u_snoop (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .flush(fatal_now),
    .div2_last(div2_last),
    .credit_available(credit_available),
    .d3_mask(d3_source_mask),
    .d3_entry(d3_source_entry),
    .d3_address(d3_source_address),
    .d3_tag(d3_source_tag),
    .d3_agent(d3_source_agent),
    .d3_opcode(d3_source_opcode),
    .d3_victim(d3_source_victim),
    .s1_valid(s1_snoop_valid),
    .s1_mask(s1_snoop_mask),
    .s1_entry(s1_snoop_entry),
    .s1_address(s1_snoop_address),
    .s1_tag(s1_snoop_tag),
    .s1_agent(s1_snoop_agent),
    .s1_opcode(s1_snoop_opcode),
    .s1_victim(s1_snoop_victim),
    .entry_address(entry_address),
    .entry_tag(entry_tag),
    .entry_agent(entry_agent),
    .entry_snoop_opcode(entry_snoop_opcode),
    .entry_victim(entry_victim),
    .offer_valid(offer_valid),
    .offer_data(offer_data),
    .snoop_queued(snoop_queued),
    .sent_count(snoops_sent)
  );

  // offers leaving at this cycle's clk_div2 edge
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        snoop_leaving[port][lane] = offer_valid[port][lane] && div2_last;
        snoop_leaving_entry[port][lane] = offer_data[port][lane][LINE_BITS+2+:ENTRY_BITS];
      end
    end
  end

  sf_completion #(
    .ENTRIES(ENTRIES)
  ) u_completion (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .link_fatal(link_fatal),
    .link_reset_start(link_reset_start),
    .allocate_waiting(allocate_waiting),
    .allocate_select(allocate_select),
    .entry_done(entry_done),
    .entry_status(entry_status),
    .entry_grant(entry_grant),
    .entry_data(entry_data),
    .entry_snoop_count(entry_snoop_count),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .read_select(read_select),
    .payload_read_data(payload_read_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .handshake_valid(handshake_valid),
    .handshake_entry(handshake_entry)
  );

  sf_core_csr u_csr (
    .clk(clk),
    .core_reset(core_reset),
    .div2_in_reset(div2_in_reset),
    .div4_in_reset(div4_in_reset),
    .div2_last(div2_last),
    .div4_last(div4_last),
    .link_fatal(link_fatal),
    .link_reset_start(link_reset_start),
    .init_done(init_done),
    .poison_flags(poison_flags),
    .occupancy(occupancy),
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
    .event_poison_cleared_set(event_poison_cleared_set),
    .stall(stall),
    .snoops_sent(snoops_sent),
    .response_lost(response_lost),
    .rsp_entry(rsp_entry),
    .rsp_agent(rsp_agent),
    .rsp_kind(rsp_kind),
    .credit_overflow(credit_overflow),
    .stray_ack(stray_ack),
    .stray_ack_entry(stray_ack_entry),
    .csr_read_address(csr_read_address),
    .csr_read_data(csr_read_data),
    .ctrl_event_enable(ctrl_event_enable),
    .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
    .status_init_done(status_init_done),
    .status_link_fatal(status_link_fatal),
    .status_poison_any(status_poison_any),
    .status_occupancy(status_occupancy),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(record_room)
  );

  // outputs read by the divided domains hold across their rising edges
  offer_valid_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable(offer_valid));
  offer_data_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable(offer_data));
  csr_read_data_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable(csr_read_data));
  inject_used_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable(inject_used));
  poison_clear_done_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable(poison_clear_done));
  status_stable: assert property (@(posedge clk) disable iff (core_reset)
    div2_last |=> $stable({status_init_done, status_link_fatal, status_poison_any, status_occupancy}));
  record_valid_stable: assert property (@(posedge clk) disable iff (core_reset)
    div4_last |=> $stable(record_valid));
  record_data_stable: assert property (@(posedge clk) disable iff (core_reset)
    div4_last |=> $stable(record_data));

endmodule
