module sf_tb_home_agent
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  output logic ha_req_valid,
  input  logic ha_req_ready,
  output logic [63:0] ha_req_data,
  input  logic ha_cpl_valid,
  output logic ha_cpl_ready,
  input  logic [31:0] ha_cpl_data,
  output logic ha_ack_valid,
  output logic [5:0] ha_ack_entry
);

  typedef struct {
    sf_request request;
    longint due;
  } delivery_t;

  delivery_t deliveries[$];
  delivery_t acks[$];
  bit request_pending;
  logic [63:0] request_data;
  bit completion_waiting;
  logic [31:0] completion_data;
  longint completion_since;

  initial begin
    ha_req_valid = 0;
    ha_req_data = '0;
    ha_cpl_ready = 0;
    ha_ack_valid = 0;
    ha_ack_entry = '0;
  end

  always @(negedge clk_core) begin
    // the home agent is reset with the slice
    if (!rst_core_n) begin
      ha_req_valid <= 0;
      ha_cpl_ready <= 0;
      ha_ack_valid <= 0;
      request_pending = 0;
      completion_waiting = 0;
      deliveries.delete();
      acks.delete();
    end else begin
      drive_request();
      take_completion();
      deliver_grants();
      drive_ack();
    end
  end

  task automatic drive_request();
    if (!request_pending && request_queue.size() > 0 && !chance(request_gap_percent)) begin
      request_data = request_queue.pop_front();
      request_pending = 1;
    end
    ha_req_valid <= request_pending;
    ha_req_data <= request_pending ? request_data : {$urandom(), $urandom()};
    if (request_pending && ha_req_ready) begin
      board.at(cycle + 1);
      board.on_accept(request_data);
      request_pending = 0;
    end
  endtask

  task automatic take_completion();
    bit ready;
    if (scan_entered) begin
      ha_cpl_ready <= 1'b0;
      return;
    end
    if (completion_waiting) begin
      if (!ha_cpl_valid || ha_cpl_data !== completion_data) begin
        fail($sformatf("ha_cpl_valid or ha_cpl_data changed before the handshake (%h to %h)", completion_data, ha_cpl_data));
      end
    end
    if (ha_cpl_valid && !completion_waiting) begin
      completion_since = cycle;
      completion_data = ha_cpl_data;
    end
    completion_waiting = ha_cpl_valid;
    ready = !cpl_hold && chance(cpl_ready_percent);
    ha_cpl_ready <= ready;
    if (ha_cpl_valid && ready) begin
      sf_request request;
      delivery_t delivery;
      completion_waiting = 0;
      board.at(cycle + 1);
      request = board.on_completion(ha_cpl_data, completion_since);
      if (request != null) begin
        delivery.request = request;
        delivery.due = cycle + 1 + random_range(grant_delay_min, grant_delay_max);
        deliveries.push_back(delivery);
      end
    end
  endtask

  task automatic deliver_grants();
    for (int i = 0; i < deliveries.size(); i++) begin
      if (deliveries[i].due <= cycle && !grant_hold[deliveries[i].request.agent]) begin
        delivery_t ack;
        board.at(cycle);
        board.deliver(deliveries[i].request);
        ack.request = deliveries[i].request;
        ack.due = cycle + random_range(0, ack_delay_max);
        acks.push_back(ack);
        deliveries.delete(i);
        i--;
      end
    end
  endtask

  task automatic drive_ack();
    bit sent;
    sent = 0;
    if (!ack_hold && acks.size() > 0 && acks[0].due <= cycle) begin
      delivery_t ack;
      ack = acks.pop_front();
      ha_ack_valid <= 1;
      ha_ack_entry <= 6'(ack.request.entry);
      board.at(cycle + 1);
      board.on_ack(ack.request.entry);
      sent = 1;
    end else if (stray_acks.size() > 0) begin
      int stray;
      int entry;
      stray = stray_acks.pop_front();
      entry = stray & 63;
      ha_ack_valid <= 1;
      ha_ack_entry <= 6'(entry);
      board.at(cycle + 1);
      board.expect_record(sf_ref_pkg::protocol_record(PROTOCOL_STRAY_ACK, 0, 0, entry));
      if ((stray & (STRAY_DROPPED | STRAY_LOST)) != 0) begin
        board.expected_records[$].may_drop = 1;
      end
      if ((stray & STRAY_LOST) != 0) begin
        board.records_lost++;
      end
      sent = 1;
    end
    if (!sent) begin
      ha_ack_valid <= 0;
      ha_ack_entry <= 6'($urandom());
    end
  endtask

endmodule
