module sf_dir_action
  import sf_pkg::*;
(
  input  logic read_shared,
  input  logic read_unique,
  input  logic read_once,
  input  logic evict,
  input  logic [AGENTS-1:0] requester,
  input  logic hit,
  input  logic [1:0] hit_state,
  input  logic [AGENTS-1:0] hit_presence,
  output logic allocate,
  output logic update,
  output logic [1:0] new_state,
  output logic [AGENTS-1:0] new_presence,
  output logic [AGENTS-1:0] snoop_mask,
  output logic [1:0] snoop_opcode,
  output logic [1:0] grant
);

  logic hit_unique;
  logic requester_present;
  logic [AGENTS-1:0] others;
  logic others_present;

  assign hit_unique = hit && hit_state == STATE_UNIQUE;
  assign requester_present = |(hit_presence & requester);
  assign others = hit_presence & ~requester;
  assign others_present = |others;
  assign allocate = !hit && (read_shared || read_unique);

  // the opcode flags are one-hot
  always_comb begin
    update = 1'b0;
    new_state = hit_state;
    new_presence = hit_presence;
    snoop_mask = '0;
    snoop_opcode = SNP_INVALIDATE;
    grant = GRANT_NONE;

    if (read_shared) begin
      snoop_opcode = SNP_TO_SHARED;
      grant = GRANT_SHARED;
      if (!hit) begin
        new_state = STATE_SHARED;
        new_presence = requester;
      end else if (!requester_present) begin
        update = 1'b1;
        new_state = STATE_SHARED;
        new_presence = hit_presence | requester;
        if (hit_unique) begin
          snoop_mask = hit_presence;
        end
      end else if (hit_unique) begin
        grant = GRANT_UNIQUE;
      end
    end

    if (read_unique) begin
      grant = GRANT_UNIQUE;
      new_state = STATE_UNIQUE;
      new_presence = requester;
      if (hit) begin
        snoop_mask = others;
        update = !(hit_unique && requester_present && !others_present);
      end
    end

    if (read_once) begin
      snoop_opcode = SNP_ONCE;
      if (hit_unique && !requester_present) begin
        snoop_mask = hit_presence;
      end
    end

    if (evict) begin
      if (hit && requester_present) begin
        update = 1'b1;
        new_presence = others;
        if (!others_present) begin
          new_state = STATE_INVALID;
        end
      end
    end
  end

endmodule
