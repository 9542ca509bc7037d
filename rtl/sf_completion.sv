module sf_completion
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic link_fatal,
  input  logic link_reset_start,

  // allocation target from intake
  input  logic allocate_waiting,
  input  logic [ENTRIES-1:0] allocate_select,

  // finished entries
  input  logic [ENTRIES-1:0] entry_done,
  input  logic [ENTRIES-1:0][1:0] entry_status,
  input  logic [ENTRIES-1:0][1:0] entry_grant,
  input  logic [ENTRIES-1:0] entry_data,
  input  logic [ENTRIES-1:0][3:0] entry_snoop_count,

  // payload row
  output logic read_valid,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic [ENTRIES-1:0] read_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] payload_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // home agent
  output logic ha_cpl_valid,
  input  logic ha_cpl_ready,
  output logic [COMPLETION_BITS-1:0] ha_cpl_data,
  output logic handshake_valid,
  output logic [ENTRY_BITS-1:0] handshake_entry
);

  localparam int QUEUE_DEPTH = 3;

  // completion queue, head in slot 0 drives the pins
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0][COMPLETION_BITS-1:0] queue_word;
  logic [1:0] queue_count;

  // payload read in flight
  logic flight_valid;
  logic [ENTRY_BITS-1:0] flight_entry;
  logic [1:0] flight_status;
  logic [1:0] flight_grant;
  logic flight_data;
  logic [3:0] flight_snoop_count;

  // allocation order, one bit for each pair of entries
  // Row r holds, for each lower entry c, whether c was allocated before r. The
  // allocation target is written as the youngest entry whenever a request
  // waits, accepted or not: the target is free, so none of its pairs is read
  // before its own allocation writes them again.
  logic [ENTRIES-1:0] ahead [ENTRIES];

  for (genvar row = 0; row < ENTRIES; row++) begin : g_order
    assign ahead[row][row] = 1'b0;

    if (row > 0) begin : g_row
      logic [row-1:0] older;
      logic row_clock;

      sf_clock_gate u_gate (
        .clock(clk),
        .enable(allocate_waiting),
        .test_enable(scan_en),
        .gated_clock(row_clock)
      );

      always_ff @(posedge row_clock) begin
        for (int column = 0; column < row; column++) begin
          if (allocate_select[row]) begin
            older[column] <= 1'b1;
          end else if (allocate_select[column]) begin
            older[column] <= 1'b0;
          end
        end
      end

      for (genvar column = 0; column < row; column++) begin : g_pair
        assign ahead[row][column] = older[column];
        assign ahead[column][row] = !older[column];
      end
    end
  end

  // pick the oldest finished entry
  // A read is started only while the queue and the read in flight leave a slot
  // free, so that ha_cpl_ready does not reach the payload read enable.
  logic [ENTRIES-1:0] pick;
  logic room;
  logic any_done;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick[entry] = entry_done[entry] && (ahead[entry] & entry_done) == '0;
    end
  end

  assign any_done = |entry_done;
  assign room = 3'(queue_count) + 3'(flight_valid) <= 3'd2;
  assign read_select = pick;
  assign read_valid = any_done && room;

  logic [1:0] pick_status;
  logic [1:0] pick_grant;
  logic pick_data;
  logic [3:0] pick_snoop_count;

  always_comb begin
    read_entry = '0;
    pick_status = '0;
    pick_grant = '0;
    pick_data = 1'b0;
    pick_snoop_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        read_entry = read_entry | ENTRY_BITS'(entry);
        pick_status = pick_status | entry_status[entry];
        pick_grant = pick_grant | entry_grant[entry];
        pick_data = pick_data | entry_data[entry];
        pick_snoop_count = pick_snoop_count | entry_snoop_count[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_entry <= read_entry;
    flight_status <= pick_status;
    flight_grant <= pick_grant;
    flight_data <= pick_data;
    flight_snoop_count <= pick_snoop_count;
  end

  // completion word, built when the payload row arrives
  // A word built after the link failed reports LINK_ERROR and no grant, whatever
  // its lookup found, but keeps the snoops sent and the data responses taken.
  logic [COMPLETION_BITS-1:0] word;
  logic [TAG_BITS-1:0] payload_tag;
  logic [AGENT_BITS-1:0] payload_agent;
  logic fatal_now;

  assign payload_tag = payload_read_data[7:0];
  assign payload_agent = payload_read_data[11:8];
  assign fatal_now = link_fatal || link_reset_start;

  always_comb begin
    if (fatal_now) begin
      word = {5'd0, flight_entry, payload_agent, flight_snoop_count, flight_data, GRANT_NONE, STATUS_LINK_ERROR,
        payload_tag};
    end else begin
      word = {5'd0, flight_entry, payload_agent, flight_snoop_count, flight_data, flight_grant, flight_status,
        payload_tag};
    end
  end

  // queue
  logic pop;
  logic [1:0] kept_count;

  assign pop = queue_valid[0] && ha_cpl_ready;
  assign kept_count = queue_count - 2'(pop);

  logic [QUEUE_DEPTH:0] shift_valid;
  logic [QUEUE_DEPTH:0][COMPLETION_BITS-1:0] shift_word;

  assign shift_valid = {1'b0, queue_valid};
  assign shift_word = {COMPLETION_BITS'(0), queue_word};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic valid_next;
      logic [COMPLETION_BITS-1:0] word_next;
      if (pop) begin
        valid_next = shift_valid[slot+1];
        word_next = shift_word[slot+1];
      end else begin
        valid_next = queue_valid[slot];
        word_next = queue_word[slot];
      end
      if (flight_valid && kept_count == 2'(slot)) begin
        valid_next = 1'b1;
        word_next = word;
      end
      if (core_reset) begin
        queue_valid[slot] <= 1'b0;
      end else begin
        queue_valid[slot] <= valid_next;
      end
      queue_word[slot] <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= kept_count + 2'(flight_valid);
    end
  end

  assign ha_cpl_valid = queue_valid[0];
  assign ha_cpl_data = queue_word[0];
  assign handshake_valid = pop;
  assign handshake_entry = queue_word[0][26:21];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!core_reset && flight_valid) begin
      assert (kept_count < 2'(QUEUE_DEPTH))
        else $error("completion queue overflow");
    end
    if (!core_reset && any_done) begin
      assert ($onehot(pick))
        else $error("completion pick %h is not one of the finished entries %h", pick, entry_done);
    end
  end
`endif

endmodule
