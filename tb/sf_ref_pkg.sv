package sf_ref_pkg;
  import sf_pkg::*;

  // request fields
  function automatic logic [7:0] request_tag(logic [63:0] data);
    return data[7:0];
  endfunction

  function automatic logic [45:0] request_line(logic [63:0] data);
    return data[53:8];
  endfunction

  function automatic logic [3:0] request_agent(logic [63:0] data);
    return data[57:54];
  endfunction

  function automatic logic [3:0] request_opcode(logic [63:0] data);
    return data[61:58];
  endfunction

  function automatic int line_set(logic [45:0] line);
    return int'(line[12:5]);
  endfunction

  function automatic logic [63:0] make_request(logic [3:0] opcode, logic [3:0] agent, logic [45:0] line, logic [7:0] tag);
    logic [63:0] data;
    data = '0;
    data[7:0] = tag;
    data[53:8] = line;
    data[57:54] = agent;
    data[61:58] = opcode;
    return data;
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_UNIQUE: return "READ_UNIQUE";
      OP_CLEAN_UNIQUE: return "CLEAN_UNIQUE";
      OP_READ_ONCE: return "READ_ONCE";
      OP_EVICT: return "EVICT";
      default: return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  // directory action of one lookup
  typedef struct {
    bit hit;
    bit allocate;
    bit write;
    bit holds_way;
    logic [15:0] snoop_mask;
    logic [1:0] snoop_opcode;
    logic [1:0] grant;
    logic [1:0] status;
    logic [1:0] new_state;
    logic [15:0] new_presence;
  } outcome_t;

  function automatic outcome_t decide(logic [3:0] opcode, logic [3:0] agent, bit hit, logic [1:0] state, logic [15:0] presence);
    outcome_t result;
    logic [15:0] requester;
    requester = 16'(1) << agent;
    result.hit = hit;
    result.allocate = 0;
    result.write = 0;
    result.holds_way = hit;
    result.snoop_mask = '0;
    result.snoop_opcode = SNP_INVALIDATE;
    result.grant = GRANT_NONE;
    result.status = STATUS_OK;
    result.new_state = state;
    result.new_presence = presence;

    case (opcode)
      OP_READ_SHARED: begin
        result.grant = GRANT_SHARED;
        if (!hit) begin
          result.allocate = 1;
          result.holds_way = 1;
          result.write = 1;
          result.new_state = STATE_SHARED;
          result.new_presence = requester;
        end else if (state == STATE_SHARED) begin
          if ((presence & requester) == '0) begin
            result.write = 1;
            result.new_presence = presence | requester;
          end
        end else if (presence != requester) begin
          result.snoop_mask = presence;
          result.snoop_opcode = SNP_TO_SHARED;
          result.write = 1;
          result.new_state = STATE_SHARED;
          result.new_presence = presence | requester;
        end else begin
          result.grant = GRANT_UNIQUE;
        end
      end

      OP_READ_UNIQUE, OP_CLEAN_UNIQUE: begin
        result.grant = GRANT_UNIQUE;
        if (!hit) begin
          result.allocate = 1;
          result.holds_way = 1;
          result.write = 1;
          result.new_state = STATE_UNIQUE;
          result.new_presence = requester;
        end else begin
          result.snoop_mask = presence & ~requester;
          result.snoop_opcode = SNP_INVALIDATE;
          result.write = !(state == STATE_UNIQUE && presence == requester);
          result.new_state = STATE_UNIQUE;
          result.new_presence = requester;
        end
      end

      OP_READ_ONCE: begin
        if (hit && state == STATE_UNIQUE && presence != requester) begin
          result.snoop_mask = presence;
          result.snoop_opcode = SNP_ONCE;
        end
      end

      OP_EVICT: begin
        if (hit && (presence & requester) != '0) begin
          result.write = 1;
          result.new_presence = presence & ~requester;
          if (result.new_presence == '0) begin
            result.new_state = STATE_INVALID;
          end
        end
      end

      default: begin
        result.status = STATUS_OPCODE_ERROR;
        result.holds_way = 0;
      end
    endcase
    return result;
  endfunction

  // seven-bit tree pseudo-LRU: node 0 is the root, node n has children 2n+1 and 2n+2
  // a node bit of 1 points the victim search at the upper half of its ways
  function automatic logic [6:0] plru_touch(logic [6:0] bits, int way);
    logic [6:0] next;
    int node;
    next = bits;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      bit upper;
      upper = bit'((way >> level) & 1);
      next[node] = !upper;
      node = 2 * node + 1 + int'(upper);
    end
    return next;
  endfunction

  // victim search among eligible ways; a node whose preferred half has no eligible way turns to the other half
  function automatic int plru_victim(logic [6:0] bits, logic [7:0] eligible);
    int node;
    int low;
    int size;
    if (eligible == '0) begin
      return -1;
    end
    node = 0;
    low = 0;
    size = 8;
    while (size > 1) begin
      logic [7:0] lower_half;
      logic [7:0] upper_half;
      bit upper;
      int half;
      half = size / 2;
      lower_half = '0;
      upper_half = '0;
      for (int w = 0; w < half; w++) begin
        lower_half[low + w] = eligible[low + w];
        upper_half[low + half + w] = eligible[low + half + w];
      end
      upper = bits[node];
      if (upper && upper_half == '0) begin
        upper = 0;
      end
      if (!upper && lower_half == '0) begin
        upper = 1;
      end
      if (upper) begin
        low = low + half;
      end
      node = 2 * node + 1 + int'(upper);
      size = half;
    end
    return low;
  endfunction

  // node bits that a victim search reads, given the eligible ways
  function automatic logic [6:0] plru_path(logic [6:0] bits, logic [7:0] eligible);
    logic [6:0] path;
    int node;
    int low;
    int size;
    path = '0;
    node = 0;
    low = 0;
    size = 8;
    while (size > 1) begin
      logic [7:0] lower_half;
      logic [7:0] upper_half;
      bit upper;
      int half;
      half = size / 2;
      lower_half = '0;
      upper_half = '0;
      for (int w = 0; w < half; w++) begin
        lower_half[low + w] = eligible[low + w];
        upper_half[low + half + w] = eligible[low + half + w];
      end
      if (lower_half != '0 && upper_half != '0) begin
        path[node] = 1;
      end
      upper = bits[node];
      if (upper && upper_half == '0) begin
        upper = 0;
      end
      if (!upper && lower_half == '0) begin
        upper = 1;
      end
      if (upper) begin
        low = low + half;
      end
      node = 2 * node + 1 + int'(upper);
      size = half;
    end
    return path;
  endfunction

  // (64,56) Hsiao code: column of each codeword bit in the parity check matrix
  function automatic logic [7:0] hsiao_column(int position);
    int count;
    if (position >= 56) begin
      return 8'(1) << (position - 56);
    end
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if (popcount16(16'(value)) == 3) begin
        if (count == position) begin
          return 8'(value);
        end
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (popcount16(16'(value)) == 5) begin
        if (count == position) begin
          return 8'(value);
        end
        count++;
      end
    end
    return 8'hff;
  endfunction

  function automatic logic [7:0] flip_syndrome(int first_bit, bit double_flip);
    logic [7:0] syndrome;
    syndrome = hsiao_column(first_bit % 64);
    if (double_flip) begin
      syndrome ^= hsiao_column((first_bit + 1) % 64);
    end
    return syndrome;
  endfunction

  // CTRL
  localparam logic [31:0] CTRL_RESET = 32'h0000_0002;

  function automatic logic [31:0] ctrl_word(bit event_enable, bit corrected_report_enable, bit uncorrected_report_mask);
    return {29'd0, uncorrected_report_mask, corrected_report_enable, event_enable};
  endfunction

  // record kind that a lookup raises for the error that it names, 0 for none
  // A lookup that finds a double-bit error raises no CORRECTED record, so the mask frees none.
  function automatic logic [3:0] error_record_kind(bit uncorrectable, bit corrected_report_enable, bit uncorrected_report_mask);
    if (uncorrectable) begin
      return uncorrected_report_mask ? 4'd0 : RAS_UNCORRECTED;
    end
    return corrected_report_enable ? RAS_CORRECTED : 4'd0;
  endfunction

  // RAS records
  function automatic logic [31:0] ras_record(logic [3:0] kind, int way, int set, logic [7:0] byte2, logic [7:0] byte3);
    logic [31:0] data;
    data = '0;
    data[3:0] = kind;
    data[6:4] = way[2:0];
    data[15:8] = set[7:0];
    data[23:16] = byte2;
    data[31:24] = byte3;
    return data;
  endfunction

  function automatic logic [31:0] lost_response_record(int port, int lane, int agent, int kind, int entry);
    logic [7:0] detail;
    detail = {port[1:0], lane[0], agent[1:0], kind[1:0], 1'b0};
    return ras_record(RAS_LOST_RESPONSE, 0, 0, {2'b00, entry[5:0]}, detail);
  endfunction

  function automatic logic [31:0] protocol_record(logic [3:0] source, int port, int lane, int entry);
    logic [7:0] detail;
    detail = {source, port[1:0], lane[0], 1'b0};
    return ras_record(RAS_PROTOCOL, 0, 0, (source == PROTOCOL_STRAY_ACK) ? {2'b00, entry[5:0]} : 8'h00, detail);
  endfunction

  // ERR_INJECT arm: one arm, which a later write replaces or disarms, applied
  // to one own directory write with the fields of the last write taken before
  // its D3 ends, and never again
  typedef struct {
    longint write_edge;
    bit arm;
    bit double_flip;
    int bit_index;
    bit used;
    int set_index;
    longint d3_edge;
  } inject_write_t;

  class sf_inject_rule;
    inject_write_t writes[$];
    int uses;

    // a write taken at a clk_div2 edge, or a reset, which clears the arm
    function void write(bit arm, bit double_flip, int bit_index, longint at_edge);
      writes.push_back('{at_edge, arm, double_flip, bit_index, 0, -1, -1});
    endfunction

    // a reset also returns bits 7:1 to 0, so it is recorded unless the last
    // entry already reads 0
    function void reset(longint at_edge);
      if (writes.size() == 0 || writes[$].arm || writes[$].double_flip || writes[$].bit_index != 0) begin
        writes.push_back('{at_edge, 0, 0, 0, 0, -1, -1});
      end
    endfunction

    // the own directory write of a lookup whose D3 ends at edge d3_edge takes
    // the arm of the last write before that edge, unless it was used
    function bit take(longint d3_edge, int set_index, output bit double_flip, output int bit_index);
      double_flip = 0;
      bit_index = 0;
      for (int i = writes.size() - 1; i >= 0; i--) begin
        if (writes[i].write_edge < d3_edge) begin
          if (!writes[i].arm || writes[i].used) begin
            return 0;
          end
          writes[i].used = 1;
          writes[i].set_index = set_index;
          writes[i].d3_edge = d3_edge;
          double_flip = writes[i].double_flip;
          bit_index = writes[i].bit_index;
          uses++;
          return 1;
        end
      end
      return 0;
    endfunction

    // ERR_INJECT bit 0 and STATUS bit 14 as far as the model has seen the uses
    function bit armed();
      return writes.size() > 0 && writes[$].arm && !writes[$].used;
    endfunction

    // ERR_INJECT as read: bits 7:1 from the last write or reset, bit 0 as armed()
    function logic [31:0] value();
      if (writes.size() == 0) begin
        return '0;
      end
      return {24'd0, 6'(writes[$].bit_index), writes[$].double_flip, armed()};
    endfunction
  endclass

endpackage
