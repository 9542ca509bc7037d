module sf_snoop_build
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic flush,
  input  logic div2_last,
  input  logic [PORTS-1:0][LANES-1:0] credit_available,

  // D3 source
  input  logic [AGENTS-1:0] d3_mask,
  input  logic [ENTRY_BITS-1:0] d3_entry,
  input  logic [LINE_BITS-1:0] d3_address,
  input  logic [TAG_BITS-1:0] d3_tag,
  input  logic [AGENT_BITS-1:0] d3_agent,
  input  logic [1:0] d3_opcode,
  input  logic d3_victim,

  // S1 source
  input  logic s1_valid,
  input  logic [AGENTS-1:0] s1_mask,
  input  logic [ENTRY_BITS-1:0] s1_entry,
  input  logic [LINE_BITS-1:0] s1_address,
  input  logic [TAG_BITS-1:0] s1_tag,
  input  logic [AGENT_BITS-1:0] s1_agent,
  input  logic [1:0] s1_opcode,
  input  logic s1_victim,

  // entry fields
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  input  logic [ENTRIES-1:0][AGENT_BITS-1:0] entry_agent,
  input  logic [ENTRIES-1:0][1:0] entry_snoop_opcode,
  input  logic [ENTRIES-1:0] entry_victim,

  output logic [PORTS-1:0][LANES-1:0] offer_valid,
  output logic [PORTS-1:0][LANES-1:0][SNOOP_BITS-1:0] offer_data,
  output logic [ENTRIES-1:0] snoop_queued,
  output logic [3:0] sent_count
);

  logic [PORTS-1:0][ENTRIES-1:0] port_queued;
  logic [PORTS-1:0][1:0] port_sent;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sf_trk_snoop_port #(
      .ENTRIES(ENTRIES)
    ) u_port (
      .clk(clk),
      .scan_en(scan_en),
      .core_reset(core_reset),
      .flush(flush),
      .div2_last(div2_last),
      .credit_available(credit_available[port]),
      .d3_mask(d3_mask[port*AGENTS_PER_PORT+:AGENTS_PER_PORT]),
      .d3_entry(d3_entry),
      .d3_address(d3_address),
      .d3_tag(d3_tag),
      .d3_agent(d3_agent),
      .d3_opcode(d3_opcode),
      .d3_victim(d3_victim),
      .s1_valid(s1_valid),
      .s1_mask(s1_mask[port*AGENTS_PER_PORT+:AGENTS_PER_PORT]),
      .s1_entry(s1_entry),
      .s1_address(s1_address),
      .s1_tag(s1_tag),
      .s1_agent(s1_agent),
      .s1_opcode(s1_opcode),
      .s1_victim(s1_victim),
      .entry_address(entry_address),
      .entry_tag(entry_tag),
      .entry_agent(entry_agent),
      .entry_snoop_opcode(entry_snoop_opcode),
      .entry_victim(entry_victim),
      .offer_valid(offer_valid[port]),
      .offer_data(offer_data[port]),
      .queued(port_queued[port]),
      .sent_count(port_sent[port])
    );
  end

  always_comb begin
    snoop_queued = '0;
    sent_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      snoop_queued = snoop_queued | port_queued[port];
      sent_count = sent_count + 4'(port_sent[port]);
    end
  end

endmodule
