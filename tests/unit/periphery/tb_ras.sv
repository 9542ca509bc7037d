`timescale 1ns/1ps

module tb_ras;
  import sf_pkg::*;

  logic clk = 1'b0;
  logic div4_reset = 1'b1;
  logic record_valid = 1'b0;
  logic [RECORD_BITS-1:0] record_data = '0;
  logic record_room;
  logic ras_valid;
  logic ras_ready = 1'b0;
  logic [RECORD_BITS-1:0] ras_data;

  sf_ras dut (
    .clk(clk),
    .div4_reset(div4_reset),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(record_room),
    .ras_valid(ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data)
  );

  always #2.5 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // the core's side: a record leaves its queue when the unit has room
  logic [RECORD_BITS-1:0] expected [$];
  int offered = 0;
  int delivered = 0;
  int peak = 0;
  int source_rate = 2;
  int sink_rate = 2;

  always @(posedge clk) begin
    if (!div4_reset && record_valid && record_room) begin
      expected.push_back(record_data);
      offered++;
    end
    if (!div4_reset && ras_valid && ras_ready) begin
      if (expected.size() == 0) begin
        fail("record out of an empty queue");
      end else begin
        if (ras_data !== expected[0]) fail($sformatf("record %h, expected %h", ras_data, expected[0]));
        void'(expected.pop_front());
      end
      delivered++;
    end
    if (expected.size() > peak) peak = expected.size();
    if (expected.size() > 8) fail("more than eight records held");
  end

  // the unit leaves reset at its first edge without the reset
  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    out_of_reset <= !div4_reset;
  end

  always @(negedge clk) begin
    if (out_of_reset) begin
      if (ras_valid !== (expected.size() != 0)) fail($sformatf("ras_valid %b with %0d records", ras_valid, expected.size()));
      if (record_room !== (expected.size() < 8)) fail($sformatf("record_room %b with %0d records", record_room, expected.size()));
    end
    if (!record_valid || record_room || div4_reset) begin
      record_valid = ($urandom % source_rate) == 0;
      record_data = $urandom;
    end
    ras_ready = ($urandom % sink_rate) == 0;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    cycles(3);
    if (ras_valid !== 1'b0 || record_room !== 1'b0) fail("ras_valid or record_room high in reset");
    div4_reset = 1'b0;
    cycles(1);

    source_rate = 1;
    sink_rate = 8;
    cycles(200);
    source_rate = 8;
    sink_rate = 1;
    cycles(200);
    source_rate = 2;
    sink_rate = 2;
    cycles(400);

    // reset with a full queue, then records in the first cycle after it
    source_rate = 1;
    sink_rate = 1000;
    cycles(20);
    div4_reset = 1'b1;
    cycles(2);
    if (ras_valid !== 1'b0 || record_room !== 1'b0) fail("ras_valid or record_room high in reset");
    expected.delete();
    div4_reset = 1'b0;
    sink_rate = 1;
    cycles(100);

    $display("records %0d in, %0d out, peak %0d", offered, delivered, peak);
    if (peak != 8) fail("queue never filled");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
