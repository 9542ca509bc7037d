module sf_port
  import sf_pkg::*;
(
  input  logic clk,
  input  logic div2_reset,

  // link side
  output logic [LANES-1:0] snoop_valid,
  output logic [LANES-1:0][SNOOP_BITS-1:0] snoop_data,
  input  logic [LANES-1:0] snoop_credit,
  input  logic [LANES-1:0] response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][RESPONSE_BITS-1:0] response_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // core side
  input  logic [LANES-1:0] offer_valid,
  input  logic [LANES-1:0][SNOOP_BITS-1:0] offer_data,
  output logic [LANES-1:0] credit_available,
  output logic [LANES-1:0] credit_overflow,
  output logic [LANES-1:0] rsp_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] rsp_entry,
  output logic [LANES-1:0][1:0] rsp_agent,
  output logic [LANES-1:0][1:0] rsp_kind,

  input  logic [LANES-1:0][3:0] credit_limit
);

  logic [LANES-1:0] credit_returned;
  logic [LANES-1:0][3:0] credit_count;
  logic [LANES-1:0][3:0] flight_count;
  logic [LANES-1:0][3:0] limit_high;

  // credit pins
  always_ff @(posedge clk) begin
    if (div2_reset) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= snoop_credit;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] spent_count;
    logic [3:0] sent_count;
    logic credit_back;
    logic credit_granted;
    logic [3:0] next_count;
    logic [3:0] next_flight;
    logic [3:0] grant_limit;

    // highest limit since reset
    // grants are held to this rather than the present limit, because a late
    // grant looks like a payback and a lowered limit must drop no credit that
    // the partner gave
    assign grant_limit = credit_limit[lane] > limit_high[lane] ? credit_limit[lane] : limit_high[lane];

    always_ff @(posedge clk) begin
      if (div2_reset) begin
        limit_high[lane] <= CREDIT_LIMIT_RESET[3:0];
      end else begin
        limit_high[lane] <= grant_limit;
      end
    end

    // credit counter
    // a returned credit first pays back a snoop in flight, and only a credit
    // beyond those is a grant; both counts include the snoop that leaves at the
    // same edge
    assign spent_count = credit_count[lane] - {3'b000, offer_valid[lane]};
    assign sent_count = flight_count[lane] + {3'b000, offer_valid[lane]};
    assign credit_back = credit_returned[lane] && sent_count != 4'd0;
    assign credit_granted = credit_returned[lane] && sent_count == 4'd0 && spent_count < grant_limit;
    assign next_count = spent_count + {3'b000, credit_back || credit_granted};
    assign next_flight = sent_count - {3'b000, credit_back};

    always_ff @(posedge clk) begin
      if (div2_reset) begin
        credit_count[lane] <= 4'd0;
        flight_count[lane] <= 4'd0;
        credit_available[lane] <= 1'b0;
        credit_overflow[lane] <= 1'b0;
      end else begin
        credit_count[lane] <= next_count;
        flight_count[lane] <= next_flight;
        credit_available[lane] <= next_count != 4'd0 && next_flight < credit_limit[lane];
        credit_overflow[lane] <= credit_returned[lane] && !credit_back && !credit_granted;
      end
    end

    // snoop lane
    always_ff @(posedge clk) begin
      if (div2_reset) begin
        snoop_valid[lane] <= 1'b0;
        snoop_data[lane] <= '0;
      end else begin
        snoop_valid[lane] <= offer_valid[lane];
        if (offer_valid[lane]) begin
          snoop_data[lane] <= offer_data[lane];
        end
      end
    end

    // response lane
    always_ff @(posedge clk) begin
      if (div2_reset) begin
        rsp_valid[lane] <= 1'b0;
        rsp_entry[lane] <= '0;
        rsp_agent[lane] <= 2'd0;
        rsp_kind[lane] <= 2'd0;
      end else begin
        rsp_valid[lane] <= response_valid[lane];
        rsp_entry[lane] <= response_data[lane][5:0];
        rsp_agent[lane] <= response_data[lane][7:6];
        rsp_kind[lane] <= response_data[lane][9:8];
      end
    end
  end

endmodule
