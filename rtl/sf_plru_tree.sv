module sf_plru_tree
  import sf_pkg::*;
(
  input  logic [WAYS-2:0] state,
  input  logic [WAYS-1:0] eligible,
  input  logic access_valid,
  input  logic [WAY_BITS-1:0] access_way,
  output logic [WAY_BITS-1:0] victim,
  output logic [WAYS-2:0] next_state
);

  // nodes in heap order: node n has children 2n+1 (lower ways) and 2n+2 (upper ways)
  // a state bit of one points the victim to the upper child
  logic [2*WAYS-2:0] subtree_eligible;
  logic [WAYS-2:0] go_upper;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      subtree_eligible[WAYS - 1 + way] = eligible[way];
    end
    for (int node = WAYS - 2; node >= 0; node--) begin
      subtree_eligible[node] = subtree_eligible[2 * node + 1] || subtree_eligible[2 * node + 2];
    end
  end

  // turn away from a subtree without an eligible way
  always_comb begin
    for (int node = 0; node < WAYS - 1; node++) begin
      go_upper[node] = (state[node] && subtree_eligible[2 * node + 2]) || !subtree_eligible[2 * node + 1];
    end
  end

  logic victim_half;
  logic victim_pair;
  logic victim_leaf;

  assign victim_half = go_upper[0];
  assign victim_pair = go_upper[1 + victim_half];
  assign victim_leaf = go_upper[3 + {victim_half, victim_pair}];
  assign victim = {victim_half, victim_pair, victim_leaf};

  // point every node on the path away from the accessed way
  always_comb begin
    next_state = state;
    if (access_valid) begin
      next_state[0] = !access_way[2];
      next_state[1 + access_way[2]] = !access_way[1];
      next_state[3 + access_way[2:1]] = !access_way[0];
    end
  end

endmodule
