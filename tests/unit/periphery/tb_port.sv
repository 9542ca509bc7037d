`timescale 1ns/1ps

module tb_port;
  import sf_pkg::*;

  logic clk = 1'b0;
  logic div2_reset = 1'b1;

  logic [LANES-1:0] snoop_valid;
  logic [LANES-1:0][SNOOP_BITS-1:0] snoop_data;
  logic [LANES-1:0] snoop_credit = '0;
  logic [LANES-1:0] response_valid = '0;
  logic [LANES-1:0][RESPONSE_BITS-1:0] response_data = '0;
  logic [LANES-1:0] offer_valid = '0;
  logic [LANES-1:0][SNOOP_BITS-1:0] offer_data = '0;
  logic [LANES-1:0] credit_available;
  logic [LANES-1:0] credit_overflow;
  logic [LANES-1:0] rsp_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] rsp_entry;
  logic [LANES-1:0][1:0] rsp_agent;
  logic [LANES-1:0][1:0] rsp_kind;
  logic [LANES-1:0][3:0] credit_limit = {4'd8, 4'd8};

  sf_port dut (
    .clk(clk),
    .div2_reset(div2_reset),
    .snoop_valid(snoop_valid),
    .snoop_data(snoop_data),
    .snoop_credit(snoop_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .offer_valid(offer_valid),
    .offer_data(offer_data),
    .credit_available(credit_available),
    .credit_overflow(credit_overflow),
    .rsp_valid(rsp_valid),
    .rsp_entry(rsp_entry),
    .rsp_agent(rsp_agent),
    .rsp_kind(rsp_kind),
    .credit_limit(credit_limit)
  );

  always #1.25 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // reference: credits held by the port, as the link partner sees them
  int credits [LANES];
  int overflows [LANES];
  int sent [LANES];
  logic [LANES-1:0] pending_credit = '0;
  logic [LANES-1:0] expected_valid = '0;
  logic [LANES-1:0][SNOOP_BITS-1:0] expected_data = '0;
  logic [LANES-1:0] expected_rsp_valid = '0;
  logic [LANES-1:0][RESPONSE_BITS-1:0] expected_rsp = '0;

  // the model follows the pins one edge at a time: credits are registered on
  // entry, so a credit counts one edge after it is seen
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (div2_reset) begin
        credits[lane] = 0;
        pending_credit[lane] = 1'b0;
        expected_valid[lane] = 1'b0;
        expected_data[lane] = '0;
        expected_rsp_valid[lane] = 1'b0;
        expected_rsp[lane] = '0;
      end else begin
        if (offer_valid[lane]) begin
          if (credits[lane] == 0) fail($sformatf("bench offered lane %0d without credit", lane));
          credits[lane]--;
          sent[lane]++;
          expected_data[lane] = offer_data[lane];
        end
        if (pending_credit[lane]) begin
          if (credits[lane] < credit_limit[lane]) begin
            credits[lane]++;
          end else begin
            overflows[lane]++;
          end
        end
        pending_credit[lane] = snoop_credit[lane];
        expected_valid[lane] = offer_valid[lane];
        expected_rsp_valid[lane] = response_valid[lane];
        expected_rsp[lane] = response_data[lane];
      end
    end
  end

  // outputs against the model, half a cycle after each edge
  int seen_overflows [LANES];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (credit_available[lane] !== (credits[lane] != 0)) fail($sformatf("lane %0d credit_available %b with %0d credits", lane, credit_available[lane], credits[lane]));
      if (snoop_valid[lane] !== expected_valid[lane]) fail($sformatf("lane %0d snoop_valid %b", lane, snoop_valid[lane]));
      if (snoop_data[lane] !== expected_data[lane]) fail($sformatf("lane %0d snoop_data %h, expected %h", lane, snoop_data[lane], expected_data[lane]));
      if (rsp_valid[lane] !== expected_rsp_valid[lane]) fail($sformatf("lane %0d rsp_valid %b", lane, rsp_valid[lane]));
      if (rsp_entry[lane] !== expected_rsp[lane][5:0]) fail($sformatf("lane %0d rsp_entry %0d", lane, rsp_entry[lane]));
      if (rsp_agent[lane] !== expected_rsp[lane][7:6]) fail($sformatf("lane %0d rsp_agent %0d", lane, rsp_agent[lane]));
      if (rsp_kind[lane] !== expected_rsp[lane][9:8]) fail($sformatf("lane %0d rsp_kind %0d", lane, rsp_kind[lane]));
      if (credit_overflow[lane] === 1'b1) seen_overflows[lane]++;
      if (div2_reset === 1'b0 && credit_overflow[lane] === 1'bx) fail($sformatf("lane %0d credit_overflow unknown", lane));
    end
  end

  // stimulus between edges
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic return_credits(input int lane, input int count);
    for (int i = 0; i < count; i++) begin
      snoop_credit[lane] = 1'b1;
      cycles(1);
    end
    snoop_credit[lane] = 1'b0;
  endtask

  task automatic send(input int lane);
    offer_valid[lane] = 1'b1;
    offer_data[lane] = {$urandom, $urandom, $urandom};
    cycles(1);
    offer_valid[lane] = 1'b0;
  endtask

  task automatic respond(input int lane, input logic [5:0] entry, input logic [1:0] agent, input logic [1:0] kind);
    response_valid[lane] = 1'b1;
    response_data[lane] = {14'($urandom), kind, agent, entry};
    cycles(1);
    response_valid[lane] = 1'b0;
    response_data[lane] = {14'($urandom), 10'($urandom)};
  endtask

  task automatic expect_overflows(input int lane, input int count, input string name);
    cycles(3);
    if (seen_overflows[lane] != count || overflows[lane] != count) fail($sformatf("%s: lane %0d overflow pulses %0d, model %0d, expected %0d", name, lane, seen_overflows[lane], overflows[lane], count));
  endtask

  // random traffic that offers only with a credit
  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offer_valid[lane] = credit_available[lane] && ($urandom % 3 != 0);
        offer_data[lane] = {$urandom, $urandom, $urandom};
        snoop_credit[lane] = ($urandom % 2) == 1;
        response_valid[lane] = ($urandom % 2) == 1;
        response_data[lane] = {$urandom};
      end
      cycles(1);
    end
    offer_valid = '0;
    snoop_credit = '0;
    response_valid = '0;
  endtask

  initial begin
    // outputs low in reset, whatever the inputs do
    cycles(3);
    snoop_credit = '1;
    response_valid = '1;
    offer_valid = '1;
    cycles(3);
    if (snoop_valid !== '0 || credit_available !== '0 || rsp_valid !== '0 || credit_overflow !== '0) fail("outputs not low in reset");
    snoop_credit = '0;
    response_valid = '0;
    offer_valid = '0;
    div2_reset = 1'b0;

    // credits in the first cycle after reset
    snoop_credit[0] = 1'b1;
    cycles(1);
    snoop_credit[0] = 1'b0;
    cycles(2);
    if (credit_available[0] !== 1'b1) fail("credit of the first cycle after reset not counted");

    // fill both lanes to the limit, then one more each
    return_credits(0, 7);
    return_credits(1, 8);
    expect_overflows(0, 0, "fill");
    return_credits(0, 1);
    return_credits(1, 1);
    expect_overflows(0, 1, "over limit");
    expect_overflows(1, 1, "over limit");

    // a credit that lands with a snoop at full count is kept
    snoop_credit[0] = 1'b1;
    cycles(1);
    snoop_credit[0] = 1'b0;
    offer_valid[0] = 1'b1;
    offer_data[0] = {$urandom, $urandom, $urandom};
    cycles(1);
    offer_valid[0] = 1'b0;
    expect_overflows(0, 1, "send with return");
    if (credits[0] != 8) fail($sformatf("lane 0 holds %0d credits, expected 8", credits[0]));

    // drain lane 1 completely
    for (int i = 0; i < 8; i++) send(1);
    cycles(2);
    if (credit_available[1] !== 1'b0) fail("lane 1 still has credit after eight snoops");

    // a limit of zero refuses every credit
    credit_limit[1] = 4'd0;
    return_credits(1, 2);
    expect_overflows(1, 3, "zero limit");
    credit_limit[1] = 4'd15;
    return_credits(1, 15);
    return_credits(1, 1);
    expect_overflows(1, 4, "limit fifteen");

    // responses, every field
    respond(0, 6'd0, 2'd0, 2'd0);
    respond(0, 6'd63, 2'd3, 2'd2);
    respond(1, 6'd42, 2'd1, 2'd3);
    respond(1, 6'd21, 2'd2, 2'd1);
    response_valid = '1;
    response_data[0] = 24'hABC_123;
    response_data[1] = 24'h555_2AA;
    cycles(1);
    response_valid = '0;
    cycles(2);

    random_traffic(400);

    // reset in mid-traffic, then an access in the first cycle after it
    fork
      random_traffic(40);
      begin
        cycles(17);
        div2_reset = 1'b1;
        cycles(4);
        div2_reset = 1'b0;
      end
    join
    snoop_credit[1] = 1'b1;
    response_valid[1] = 1'b1;
    response_data[1] = 24'h000_1C5;
    cycles(1);
    snoop_credit[1] = 1'b0;
    response_valid[1] = 1'b0;
    cycles(3);
    random_traffic(200);
    cycles(3);

    $display("snoops sent %0d and %0d, overflows %0d and %0d", sent[0], sent[1], overflows[0], overflows[1]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen_overflows[lane] != overflows[lane]) fail($sformatf("lane %0d: %0d overflow pulses, model %0d", lane, seen_overflows[lane], overflows[lane]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
