module sf_core_csr
  import sf_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic div2_in_reset,
  input  logic div4_in_reset,
  input  logic div2_last,
  input  logic div4_last,
  input  logic link_fatal,
  input  logic link_reset_start,
  input  logic init_done,
  input  logic [SETS-1:0] poison_flags,
  input  logic [ENTRY_BITS-1:0] occupancy,

  // events
  input  logic event_lookup,
  input  logic event_update,
  input  logic event_replay,
  input  logic event_eviction,
  input  logic event_corrected,
  input  logic event_uncorrected,
  input  logic [SET_BITS-1:0] event_set,
  input  logic [WAY_BITS-1:0] event_way,
  input  logic [7:0] event_syndrome,
  input  logic event_poison_cleared,
  input  logic [SET_BITS-1:0] event_poison_cleared_set,
  input  logic stall,
  input  logic [3:0] snoops_sent,

  // protocol records
  input  logic [PORTS-1:0][LANES-1:0] response_lost,
  input  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] rsp_entry,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_agent,
  input  logic [PORTS-1:0][LANES-1:0][1:0] rsp_kind,
  input  logic [PORTS-1:0][LANES-1:0] credit_overflow,
  input  logic stray_ack,
  input  logic [ENTRY_BITS-1:0] stray_ack_entry,

  // AXI unit
  input  logic [11:2] csr_read_address,
  output logic [31:0] csr_read_data,
  input  logic ctrl_event_enable,
  input  logic ctrl_corrected_report_enable,
  input  logic ctrl_uncorrected_report_mask,
  output logic status_init_done,
  output logic status_link_fatal,
  output logic status_poison_any,
  output logic [5:0] status_occupancy,

  // RAS unit
  output logic record_valid,
  output logic [RECORD_BITS-1:0] record_data,
  input  logic record_room
);

  localparam int LINKS = PORTS * LANES;
  localparam int SOURCES = 5 + 2 * LINKS + 1;
  localparam int QUEUE_DEPTH = 4;

  // event counters
  logic [31:0] count_lookups;
  logic [31:0] count_updates;
  logic [31:0] count_snoops;
  logic [31:0] count_evictions;
  logic [31:0] count_stalls;
  logic [31:0] count_replays;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrected;
  logic [31:0] count_dropped;
  logic [3:0] snoops_registered;
  logic [4:0] dropped_now;
  logic [4:0] dropped_registered;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_lookups <= '0;
      count_updates <= '0;
      count_snoops <= '0;
      count_evictions <= '0;
      count_stalls <= '0;
      count_replays <= '0;
      count_corrected <= '0;
      count_uncorrected <= '0;
      count_dropped <= '0;
      snoops_registered <= '0;
      dropped_registered <= '0;
    end else begin
      count_lookups <= count_lookups + 32'(event_lookup);
      count_updates <= count_updates + 32'(event_update);
      count_snoops <= count_snoops + 32'(snoops_registered);
      count_evictions <= count_evictions + 32'(event_eviction);
      count_stalls <= count_stalls + 32'(stall);
      count_replays <= count_replays + 32'(event_replay);
      count_corrected <= count_corrected + 32'(event_corrected);
      count_uncorrected <= count_uncorrected + 32'(event_uncorrected);
      count_dropped <= count_dropped + 32'(dropped_registered);
      snoops_registered <= snoops_sent;
      dropped_registered <= dropped_now;
    end
  end

  // status and read data
  // Both are read at clk_div2 edges, so they are loaded only at the other
  // clk_core edges. In zero-delay simulation a clk_div2 register would otherwise
  // take the value of the same edge. The AXI unit holds the read address for a
  // whole clk_div2 cycle and takes the data at its end.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case ({csr_read_address, 2'b00})
      ADDR_STATUS: begin
        read_value[0] = init_done;
        read_value[1] = link_fatal;
        read_value[2] = |poison_flags;
        read_value[13:8] = 6'(occupancy);
      end
      ADDR_RAS_DROPPED: read_value = count_dropped;
      ADDR_LOOKUPS: read_value = count_lookups;
      ADDR_UPDATES: read_value = count_updates;
      ADDR_SNOOPS: read_value = count_snoops;
      ADDR_EVICTIONS: read_value = count_evictions;
      ADDR_STALLS: read_value = count_stalls;
      ADDR_REPLAYS: read_value = count_replays;
      ADDR_CORRECTED: read_value = count_corrected;
      ADDR_UNCORRECTED: read_value = count_uncorrected;
      default: begin
        for (int word = 0; word < SETS / 32; word++) begin
          if ({csr_read_address, 2'b00} == ADDR_POISON_BASE + 12'(4 * word)) begin
            read_value = poison_flags[32*word+:32];
          end
        end
      end
    endcase
  end

  // the status word takes the values that the status registers take at the
  // same edge, since the AXI unit ORs both into STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_init_done <= 1'b0;
      status_link_fatal <= 1'b0;
      status_poison_any <= 1'b0;
      status_occupancy <= '0;
      csr_read_data <= '0;
    end else if (!div2_last) begin
      status_init_done <= init_done;
      status_link_fatal <= link_fatal;
      status_poison_any <= |poison_flags;
      status_occupancy <= 6'(occupancy);
      csr_read_data <= read_value;
    end
  end

  // records raised this cycle, highest priority at bit 0
  // One record enters the queue per cycle. Every other record raised in the
  // same cycle is dropped and counted, like a record that finds the queue full.
  logic init_done_seen;
  logic [PORTS-1:0][LANES-1:0] lost_seen;
  logic [SOURCES-1:0] raised;
  logic [SOURCES-1:0][RECORD_BITS-1:0] source_record;
  logic link_take;

  // A lost response is reported one cycle late, in the second clk_core cycle of
  // its clk_div2 cycle, while the port unit still holds the response fields.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_done_seen <= 1'b0;
      lost_seen <= '0;
    end else begin
      init_done_seen <= init_done;
      lost_seen <= response_lost;
    end
  end

  // Credit overflows are taken like responses and never while the port units are
  // in reset, because after power-up their outputs are unknown until the first
  // clearing edge, and a record raised then would be counted as dropped.
  assign link_take = !div2_last && !div2_in_reset;

  always_comb begin
    raised = '0;
    source_record = '0;

    raised[0] = link_reset_start && !link_fatal;
    source_record[0][3:0] = RAS_LINK_FATAL;

    raised[1] = event_uncorrected && !ctrl_uncorrected_report_mask;
    source_record[1] = {8'd0, event_syndrome, event_set, 1'b0, event_way, RAS_UNCORRECTED};

    raised[2] = event_corrected && ctrl_corrected_report_enable;
    source_record[2] = {8'd0, event_syndrome, event_set, 1'b0, event_way, RAS_CORRECTED};

    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int lost;
        int overflow;
        lost = 3 + port * LANES + lane;
        overflow = 3 + LINKS + port * LANES + lane;
        raised[lost] = lost_seen[port][lane];
        source_record[lost] = {2'(port), 1'(lane), rsp_agent[port][lane], rsp_kind[port][lane], 1'b0,
          2'd0, rsp_entry[port][lane], 12'd0, RAS_LOST_RESPONSE};
        raised[overflow] = credit_overflow[port][lane] && link_take;
        source_record[overflow] = {PROTOCOL_CREDIT_OVERFLOW, 2'(port), 1'(lane), 1'b0, 20'd0, RAS_PROTOCOL};
      end
    end

    raised[3 + 2 * LINKS] = stray_ack;
    source_record[3 + 2 * LINKS] = {PROTOCOL_STRAY_ACK, 4'd0, 2'd0, stray_ack_entry, 12'd0, RAS_PROTOCOL};

    raised[4 + 2 * LINKS] = event_poison_cleared && ctrl_event_enable;
    source_record[4 + 2 * LINKS] = {16'd0, event_poison_cleared_set, 4'd0, RAS_POISON_CLEARED};

    raised[SOURCES-1] = init_done && !init_done_seen && ctrl_event_enable;
    source_record[SOURCES-1][3:0] = RAS_INIT_DONE;
  end

  logic [SOURCES-1:0] chosen;
  logic [RECORD_BITS-1:0] chosen_record;
  logic [4:0] raised_count;

  assign chosen = raised & (~raised + SOURCES'(1));

  always_comb begin
    chosen_record = '0;
    raised_count = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (chosen[source]) begin
        chosen_record = chosen_record | source_record[source];
      end
      raised_count = raised_count + 5'(raised[source]);
    end
  end

  // record queue, head in slot 0
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0][RECORD_BITS-1:0] queue_record;
  logic [2:0] queue_count;
  logic pop;
  logic push;
  logic [2:0] kept_count;

  // the offered record is the head, since the head changes only by a pop or by
  // a push into an empty queue, and the offer is reloaded after either
  assign pop = record_valid && div4_last && record_room && !div4_in_reset;
  assign kept_count = queue_count - 3'(pop);
  assign push = |raised && !div4_in_reset && kept_count < 3'(QUEUE_DEPTH);
  assign dropped_now = raised_count - 5'(push);

  logic [QUEUE_DEPTH:0] shift_valid;
  logic [QUEUE_DEPTH:0][RECORD_BITS-1:0] shift_record;

  assign shift_valid = {1'b0, queue_valid};
  assign shift_record = {RECORD_BITS'(0), queue_record};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic valid_next;
      logic [RECORD_BITS-1:0] record_next;
      if (pop) begin
        valid_next = shift_valid[slot+1];
        record_next = shift_record[slot+1];
      end else begin
        valid_next = queue_valid[slot];
        record_next = queue_record[slot];
      end
      if (push && kept_count == 3'(slot)) begin
        valid_next = 1'b1;
        record_next = chosen_record;
      end
      if (core_reset) begin
        queue_valid[slot] <= 1'b0;
      end else begin
        queue_valid[slot] <= valid_next;
      end
      queue_record[slot] <= record_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= kept_count + 3'(push);
    end
  end

  // offer to the RAS unit
  // It is reloaded only at clk_core edges that are not clk_div4 edges, like the
  // read data, and a record is popped at the clk_div4 edge at which the RAS unit
  // takes it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else if (!div4_last) begin
      record_valid <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!div4_last) begin
      record_data <= queue_record[0];
    end
  end

endmodule
