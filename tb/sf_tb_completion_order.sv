module sf_tb_completion_order
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic scan_mode,
  input  logic div2_phase,
  input  logic ha_req_valid,
  input  logic ha_req_ready,
  input  logic [63:0] ha_req_data,
  input  logic ha_cpl_valid,
  input  logic ha_cpl_ready,
  input  logic [31:0] ha_cpl_data,
  input  logic ha_ack_valid,
  input  logic [5:0] ha_ack_entry,
  input  logic [PORTS*LANES-1:0] snoop_valid,
  input  logic [PORTS*LANES*80-1:0] snoop_data,
  input  logic [PORTS*LANES-1:0] rsp_valid,
  input  logic [PORTS*LANES*24-1:0] rsp_data
);

  // An entry is done one edge after the clk_div2 edge that samples its last
  // response, or without snoops at its S1, which follows every earlier S1 unless
  // the request is replayed. After that at most HELD_AHEAD later completions,
  // already in the completion register or payload read, may leave first. A
  // replay needs a live earlier request of the same set, so a request without
  // snoops is judged only when none was live at its acceptance, and then with
  // none ahead.
  localparam int HELD_AHEAD = 3;

  class order_request;
    longint serial;
    longint accept_edge;
    int set;
    int entry = -1;
    bit judged = 1;
    bit same_set_live;
    int snoops;
    logic [AGENTS-1:0] pending;
    longint last_response_edge = -1;
  endclass

  typedef struct {
    longint serial;
    longint edge_number;
    int entry;
    logic [7:0] tag;
  } transfer_t;

  typedef struct {
    longint serial;
    int set;
    longint edge_number;
  } awaiting_t;

  order_request open[logic [7:0]];
  logic [7:0] entry_tag[int];
  awaiting_t awaiting[int];
  int live_in_set[int];
  transfer_t transfers[$];
  longint next_serial;
  bit link_lost;

  // pins as the slice samples them at each clk_core edge
  logic seen_core_n;
  logic seen_div2_n;
  logic seen_scan;
  logic seen_div2_edge;
  logic seen_accept;
  logic [63:0] seen_request;
  logic seen_transfer;
  logic [31:0] seen_completion;
  logic seen_ack;
  logic [5:0] seen_ack_entry;
  logic [PORTS*LANES-1:0] seen_snoop_valid;
  logic [PORTS*LANES*80-1:0] seen_snoop_data;
  logic [PORTS*LANES-1:0] seen_rsp_valid;
  logic [PORTS*LANES*24-1:0] seen_rsp_data;

  always @(posedge clk_core) begin
    seen_core_n = rst_core_n;
    seen_div2_n = rst_div2_n;
    seen_scan = scan_mode;
    seen_div2_edge = div2_phase === 1'b1;
    seen_accept = ha_req_valid === 1'b1 && ha_req_ready === 1'b1;
    seen_request = ha_req_data;
    seen_transfer = ha_cpl_valid === 1'b1 && ha_cpl_ready === 1'b1;
    seen_completion = ha_cpl_data;
    seen_ack = ha_ack_valid === 1'b1;
    seen_ack_entry = ha_ack_entry;
    seen_snoop_valid = snoop_valid;
    seen_snoop_data = snoop_data;
    seen_rsp_valid = rsp_valid;
    seen_rsp_data = rsp_data;
  end

  // judged half a cycle later, where cycle names the edge
  always @(negedge clk_core) begin
    if (seen_core_n !== 1'b1 || seen_scan !== 1'b0) begin
      clear();
    end else begin
      if (seen_div2_n !== 1'b1 && !link_lost) begin
        link_lost = 1;
        foreach (open[tag]) begin
          open[tag].judged = 0;
        end
      end
      if (seen_div2_edge) begin
        take_snoops();
        take_responses();
      end
      if (seen_accept) begin
        take_request();
      end
      if (seen_ack) begin
        take_ack();
      end
      if (seen_transfer) begin
        take_completion();
      end
    end
  end

  function automatic void clear();
    open.delete();
    entry_tag.delete();
    awaiting.delete();
    live_in_set.delete();
    transfers.delete();
    link_lost = 0;
  endfunction

  function automatic void take_snoops();
    for (int i = 0; i < PORTS * LANES; i++) begin
      logic [79:0] data;
      logic [7:0] tag;
      int entry;
      data = seen_snoop_data[80*i +: 80];
      tag = data[68:61];
      entry = int'(data[53:48]);
      if (seen_snoop_valid[i] !== 1'b1 || data[56] || !open.exists(tag)) begin
        continue;
      end
      open[tag].entry = entry;
      open[tag].snoops++;
      open[tag].pending[4 * (i / LANES) + int'(data[47:46])] = 1'b1;
      entry_tag[entry] = tag;
    end
  endfunction

  function automatic void take_responses();
    for (int i = 0; i < PORTS * LANES; i++) begin
      logic [23:0] data;
      int entry;
      int bit_index;
      data = seen_rsp_data[24*i +: 24];
      entry = int'(data[5:0]);
      bit_index = 4 * (i / LANES) + int'(data[7:6]);
      if (seen_rsp_valid[i] !== 1'b1 || data[9:8] == 2'd3 || !entry_tag.exists(entry)) begin
        continue;
      end
      if (open[entry_tag[entry]].pending[bit_index]) begin
        open[entry_tag[entry]].pending[bit_index] = 1'b0;
        open[entry_tag[entry]].last_response_edge = cycle;
      end
    end
  endfunction

  function automatic void take_request();
    order_request request;
    logic [7:0] tag;
    request = new();
    tag = seen_request[7:0];
    request.serial = next_serial++;
    request.accept_edge = cycle;
    request.set = int'(seen_request[20:13]);
    request.pending = '0;
    request.same_set_live = live_in_set.exists(request.set) && live_in_set[request.set] > 0;
    if (link_lost) begin
      request.judged = 0;
    end
    // tags in flight are distinct at the home agent, so a repeat is left unjudged
    if (open.exists(tag)) begin
      open[tag].judged = 0;
      request.judged = 0;
    end
    open[tag] = request;
    live_in_set[request.set] = live_in_set.exists(request.set) ? live_in_set[request.set] + 1 : 1;
  endfunction

  function automatic void take_ack();
    int entry;
    entry = int'(seen_ack_entry);
    if (awaiting.exists(entry) && awaiting[entry].edge_number < cycle) begin
      live_in_set[awaiting[entry].set]--;
      awaiting.delete(entry);
    end
  endfunction

  function automatic void take_completion();
    order_request request;
    logic [7:0] tag;
    int entry;
    int snoops;
    transfer_t transfer;
    awaiting_t wait_ack;
    tag = seen_completion[7:0];
    entry = int'(seen_completion[26:21]);
    snoops = int'(seen_completion[16:13]);
    if (!open.exists(tag)) begin
      return;
    end
    request = open[tag];
    if (request.judged && seen_completion[9:8] != STATUS_LINK_ERROR) begin
      judge(request, entry, tag, snoops);
    end

    transfer.serial = request.serial;
    transfer.edge_number = cycle;
    transfer.entry = entry;
    transfer.tag = tag;
    transfers.push_back(transfer);
    if (entry_tag.exists(entry) && entry_tag[entry] == tag) begin
      entry_tag.delete(entry);
    end
    wait_ack.serial = request.serial;
    wait_ack.set = request.set;
    wait_ack.edge_number = cycle;
    awaiting[entry] = wait_ack;
    open.delete(tag);

    // transfers before the oldest open request's acceptance are not needed again
    begin
      longint oldest;
      oldest = cycle;
      foreach (open[key]) begin
        if (open[key].accept_edge < oldest) begin
          oldest = open[key].accept_edge;
        end
      end
      while (transfers.size() > 0 && transfers[0].edge_number < oldest) begin
        void'(transfers.pop_front());
      end
    end
  endfunction

  function automatic void judge(order_request request, int entry, logic [7:0] tag, int snoops);
    longint done_edge;
    int allowed;
    int later;
    int first;
    if (snoops == 0) begin
      if (request.same_set_live) begin
        return;
      end
      done_edge = request.accept_edge;
      allowed = 0;
    end else begin
      if (request.snoops != snoops || request.pending != '0 || request.last_response_edge < 0) begin
        return;
      end
      done_edge = request.last_response_edge + 1;
      allowed = HELD_AHEAD;
    end
    later = 0;
    first = -1;
    for (int i = 0; i < transfers.size(); i++) begin
      if (transfers[i].serial > request.serial && transfers[i].edge_number > done_edge) begin
        later++;
        if (later == allowed + 1) begin
          first = i;
        end
      end
    end
    if (later > allowed) begin
      if (snoops == 0) begin
        fail($sformatf("completion of entry %0d (tag %0d, accepted at cycle %0d, no snoops) left after %0d completions of later requests, the first of entry %0d (tag %0d) at cycle %0d",
          entry, tag, request.accept_edge, later, transfers[first].entry, transfers[first].tag, transfers[first].edge_number));
      end else begin
        fail($sformatf("completion of entry %0d (tag %0d, done at cycle %0d) left after %0d completions of later requests, the first of entry %0d (tag %0d) at cycle %0d, at most %0d may",
          entry, tag, done_edge, later, transfers[first].entry, transfers[first].tag, transfers[first].edge_number, allowed));
      end
    end
  endfunction

endmodule
