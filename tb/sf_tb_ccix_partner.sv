module sf_tb_ccix_partner
  import sf_pkg::*;
  import sf_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk_core,
  input  logic snp0_valid,
  input  logic [79:0] snp0_data,
  output logic snp0_credit,
  output logic rsp0_valid,
  output logic [23:0] rsp0_data,
  input  logic snp1_valid,
  input  logic [79:0] snp1_data,
  output logic snp1_credit,
  output logic rsp1_valid,
  output logic [23:0] rsp1_data
);

  typedef struct {
    sf_snoop snoop;
    longint due;
  } response_t;

  // receive buffers of each lane, granted as credits after every reset
  localparam int BUFFERS = 8;

  response_t responses[$];
  longint credit_returns[LANES][$];
  int initial_credits[LANES];
  longint initial_grant_edge;
  bit credit_driven[LANES];
  bit credit_initial[LANES];
  bit credit_sampled[LANES];
  bit sampled_initial[LANES];
  bit active;

  // the lane's counts as the slice keeps them, mirrored from the pins
  int credits_held[LANES];
  int in_flight[LANES];
  int highest_limit[LANES];
  int snoops_taken[LANES];
  int peak_in_flight[LANES];

  // since the last reset: edges at which initial grants were counted and snoops taken,
  // and the initial grants that paid back a snoop
  longint grant_edges[LANES][$];
  longint snoop_edges[LANES][$];
  int grants_paid_back[LANES];

  initial begin
    snp0_credit = 0;
    snp1_credit = 0;
    rsp0_valid = 0;
    rsp1_valid = 0;
    rsp0_data = '0;
    rsp1_data = '0;
  end

  always @(negedge clk_core) begin
    if (!core_active || (div2_tick && !div2_active)) begin
      // the link partner is reset with the port unit
      if (active && link_fatal && (snp0_valid || snp1_valid) && cycle >= fatal_cycle + 5) begin
        fail($sformatf("port %0d sent a snoop after the fatal link reset", PORT));
      end
      active = 0;
      responses.delete();
      for (int l = 0; l < LANES; l++) begin
        credit_returns[l].delete();
        credits_held[l] = 0;
        in_flight[l] = 0;
        highest_limit[l] = int'(CREDIT_LIMIT_RESET[4 * (2 * PORT + l) +: 4]);
        credit_driven[l] = 0;
        credit_initial[l] = 0;
        credit_sampled[l] = 0;
        sampled_initial[l] = 0;
        grant_edges[l].delete();
        snoop_edges[l].delete();
        grants_paid_back[l] = 0;
      end
      snp0_credit <= 0;
      snp1_credit <= 0;
      rsp0_valid <= 0;
      rsp1_valid <= 0;
    end else if (div2_tick) begin
      if (!active) begin
        active = 1;
        initial_grant_edge = cycle + 2 + longint'(initial_grant_wait[PORT]);
        for (int l = 0; l < LANES; l++) begin
          initial_credits[l] = BUFFERS;
        end
      end
      // the lanes are cleared at S+4 or S+5, whichever is a clk_div2 edge
      if (link_fatal && (snp0_valid || snp1_valid) && cycle >= fatal_cycle + 5) begin
        fail($sformatf("port %0d sent a snoop after the fatal link reset", PORT));
      end
      take_snoop(0, snp0_valid, snp0_data);
      take_snoop(1, snp1_valid, snp1_data);
      count_credits();
      drive_credits();
      drive_responses();
    end
  end

  // a lane sends only while it holds a credit and has fewer snoops in flight than its limit
  task automatic take_snoop(int lane, logic valid, logic [79:0] data);
    response_t item;
    int limit;
    if (!valid || link_fatal) begin
      return;
    end
    limit = board.lane_limit(PORT, lane, cycle, 2);
    if (credits_held[lane] < 1) begin
      fail($sformatf("port %0d lane %0d sent a snoop without a credit", PORT, lane));
    end else begin
      credits_held[lane]--;
    end
    if (in_flight[lane] >= limit) begin
      fail($sformatf("port %0d lane %0d sent a snoop with %0d in flight at its limit %0d", PORT, lane, in_flight[lane], limit));
    end
    in_flight[lane]++;
    snoops_taken[lane]++;
    snoop_edges[lane].push_back(cycle);
    if (in_flight[lane] > peak_in_flight[lane]) begin
      peak_in_flight[lane] = in_flight[lane];
    end
    board.at(cycle);
    item.snoop = board.on_snoop(PORT, lane, data);
    item.due = cycle + longint'(random_range(round_trip_min, round_trip_max));
    responses.push_back(item);
    credit_returns[lane].push_back(cycle + longint'(random_range(0, credit_delay_max)));
  endtask

  // A credit sampled at one clk_div2 edge is counted at the next, after that edge's snoop.
  // It pays back a snoop in flight, or else is a grant, held up to the highest limit in
  // force since the port side left reset.
  task automatic count_credits();
    for (int l = 0; l < LANES; l++) begin
      int limit;
      limit = board.lane_limit(PORT, l, cycle, 1);
      if (limit > highest_limit[l]) begin
        highest_limit[l] = limit;
      end
      if (credit_sampled[l]) begin
        if (sampled_initial[l]) begin
          grant_edges[l].push_back(cycle);
        end
        if (in_flight[l] > 0) begin
          in_flight[l]--;
          credits_held[l]++;
          grants_paid_back[l] += int'(sampled_initial[l]);
        end else if (credits_held[l] + 1 > highest_limit[l]) begin
          board.at(cycle);
          board.expect_record(sf_ref_pkg::protocol_record(PROTOCOL_CREDIT_OVERFLOW, PORT, l, 0));
        end else begin
          credits_held[l]++;
        end
      end
      credit_sampled[l] = credit_driven[l];
      sampled_initial[l] = credit_initial[l];
    end
  endtask

  // Each buffer's credit goes back once its snoop is taken, whatever the limit. A deliberate
  // extra credit is given while the lane is idle and holds its highest limit, so that it is
  // a grant above every limit since reset.
  task automatic drive_credits();
    for (int l = 0; l < LANES; l++) begin
      bit give;
      give = 0;
      credit_initial[l] = 0;
      if (initial_credits[l] > 0 && cycle + 2 >= initial_grant_edge) begin
        give = 1;
        credit_initial[l] = 1;
        initial_credits[l]--;
      end else if (credit_extra[PORT][l] && in_flight[l] == 0 && !credit_sampled[l] && credit_returns[l].size() == 0
                   && credits_held[l] == highest_limit[l]) begin
        give = 1;
        credit_extra[PORT][l] = 0;
      end else if (!credit_withhold[PORT] && credit_returns[l].size() > 0 && credit_returns[l][0] <= cycle) begin
        give = 1;
        void'(credit_returns[l].pop_front());
      end
      credit_driven[l] = give;
    end
    snp0_credit <= credit_driven[0];
    snp1_credit <= credit_driven[1];
    if (credit_driven[0] || credit_driven[1]) begin
      note($sformatf("port %0d credits %b%b, held %0d %0d, in flight %0d %0d", PORT, credit_driven[1], credit_driven[0],
                     credits_held[1], credits_held[0], in_flight[1], in_flight[0]));
    end
  endtask

  // responses are sampled at the next clk_div2 edge, two clk_core cycles on
  task automatic drive_responses();
    bit lane_busy[LANES];
    logic [23:0] lane_data[LANES];
    lane_busy[0] = 0;
    lane_busy[1] = 0;
    lane_data[0] = 24'($urandom());
    lane_data[1] = 24'($urandom());
    for (int i = 0; i < responses.size(); i++) begin
      int lane;
      sf_snoop snoop;
      snoop = responses[i].snoop;
      if (responses[i].due > cycle + 2 || response_hold[snoop.agent]) begin
        continue;
      end
      if (lane_busy[0] && lane_busy[1]) begin
        break;
      end
      lane = lane_busy[0] ? 1 : (lane_busy[1] ? 0 : int'($urandom_range(1)));
      lane_busy[lane] = 1;
      lane_data[lane][5:0] = snoop.data[53:48];
      lane_data[lane][7:6] = snoop.data[47:46];
      lane_data[lane][9:8] = snoop.response;
      board.at(cycle + 2);
      board.on_response(PORT, int'(snoop.data[47:46]), int'(snoop.data[53:48]), snoop.response, snoop);
      responses.delete(i);
      i--;
    end

    // responses that the slice must drop and report
    for (int i = 0; i < stray_responses.size(); i++) begin
      if (stray_responses[i].port == PORT && !(lane_busy[0] && lane_busy[1])) begin
        int lane;
        sf_stray stray;
        stray = stray_responses[i];
        lane = lane_busy[0] ? 1 : 0;
        lane_busy[lane] = 1;
        lane_data[lane][5:0] = 6'(stray.entry);
        lane_data[lane][7:6] = 2'(stray.agent);
        lane_data[lane][9:8] = stray.kind;
        board.at(cycle + 2);
        board.expect_record(sf_ref_pkg::lost_response_record(PORT, lane, stray.agent, int'(stray.kind), stray.entry));
        stray_responses.delete(i);
        break;
      end
    end
    rsp0_valid <= lane_busy[0];
    rsp0_data <= lane_data[0];
    rsp1_valid <= lane_busy[1];
    rsp1_data <= lane_data[1];
  endtask

endmodule
