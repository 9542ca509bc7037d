--- a/tb/sf_ref_pkg.sv
+++ b/tb/sf_ref_pkg.sv
@@ -279,6 +279,22 @@
     return syndrome;
   endfunction
 
+  // CTRL
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0002;
+
+  function automatic logic [31:0] ctrl_word(bit event_enable, bit corrected_report_enable, bit uncorrected_report_mask);
+    return {29'd0, uncorrected_report_mask, corrected_report_enable, event_enable};
+  endfunction
+
+  // record kind that a lookup raises for the error that it names, 0 for none
+  // A lookup that finds a double-bit error raises no CORRECTED record, so the mask frees none.
+  function automatic logic [3:0] error_record_kind(bit uncorrectable, bit corrected_report_enable, bit uncorrected_report_mask);
+    if (uncorrectable) begin
+      return uncorrected_report_mask ? 4'd0 : RAS_UNCORRECTED;
+    end
+    return corrected_report_enable ? RAS_CORRECTED : 4'd0;
+  endfunction
+
   // RAS records
   function automatic logic [31:0] ras_record(logic [3:0] kind, int way, int set, logic [7:0] byte2, logic [7:0] byte3);
     logic [31:0] data;
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -250,6 +250,7 @@
 
   sf_tb_axi_master u_axi_master (
     .clk_core(clk_core),
+    .scan_clk(scan_clk),
     .axi_awvalid(axi_awvalid),
     .axi_awready(axi_awready),
     .axi_awaddr(axi_awaddr),
@@ -671,10 +672,16 @@
     axi_access(command);
   endtask
 
-  task automatic write_ctrl(bit event_enable, bit corrected_enable);
-    axi_write(ADDR_CTRL, {30'd0, corrected_enable, event_enable}, 4'hf, 2'b00);
+  task automatic write_ctrl(bit event_enable, bit corrected_enable, bit uncorrected_mask = 0);
+    axi_write(ADDR_CTRL, ctrl_word(event_enable, corrected_enable, uncorrected_mask), 4'hf, 2'b00);
     board.ctrl_event_enable = event_enable;
     board.ctrl_corrected_report_enable = corrected_enable;
+    board.ctrl_uncorrected_report_mask = uncorrected_mask;
+  endtask
+
+  task automatic check_ctrl();
+    logic [31:0] value;
+    axi_read(ADDR_CTRL, board.ctrl_value(), '1, 2'b00, value);
   endtask
 
   // counters and status against the model, with the slice idle
@@ -704,7 +711,7 @@
       axi_read(12'(ADDR_POISON_BASE + 4 * w), board.poison_word(w), '1, 2'b00, value);
     end
     axi_read(ADDR_CREDIT_LIMIT, board.credit_limit, '1, 2'b00, value);
-    axi_read(ADDR_CTRL, {30'd0, board.ctrl_corrected_report_enable, board.ctrl_event_enable}, 32'h3, 2'b00, value);
+    axi_read(ADDR_CTRL, board.ctrl_value(), '1, 2'b00, value);
     note($sformatf("%s: registers checked, %0d lookups, %0d replays", where, board.model_lookups, replays));
     board.expected_records.delete();
   endtask
@@ -2244,6 +2251,7 @@
     logic [31:0] value;
     int set;
     start_up();
+    check_ctrl();
     write_ctrl(1, 1);
 
     // a single flip at every codeword bit of every way, corrected and reported
@@ -2382,6 +2390,181 @@
     send(OP_READ_SHARED, 2, pool_line(set, 4));
     drain("second clear");
     check_registers("errors");
+    uncorrected_mask_errors();
+  endtask
+
+  task automatic clear_set(int set);
+    board.flush_set(set);
+    axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
+    board.clear_poison(set);
+  endtask
+
+  // two flips written into way 0 of an empty set, found by the next lookup of the set
+  task automatic write_double_error(int set, int position);
+    inject(position, 1);
+    send(OP_READ_SHARED, 2, pool_line(set, 0));
+    wait_idle("double error write", 2000);
+  endtask
+
+  task automatic wait_accepted(longint count, string where);
+    int waited;
+    waited = 0;
+    while (board.requests_accepted < count) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("%s: the request was not accepted", where));
+        return;
+      end
+    end
+  endtask
+
+  task automatic uncorrected_mask_errors();
+    logic [31:0] value;
+    logic [31:0] dropped_before;
+    logic [31:0] dropped_after;
+    longint masked_before;
+    longint received_before;
+    int set;
+
+    // CORRECTED records follow corrected_report_enable with the mask set and clear
+    for (int round = 0; round < 4; round++) begin
+      set = 170 + round;
+      write_ctrl(1, round < 2, round % 2);
+      check_ctrl();
+      fill_set_serial(set, 2, round);
+      for (int k = 0; k < 4; k++) begin
+        inject(int'($urandom_range(63)), 0);
+        send((k % 2 == 0) ? OP_READ_SHARED : OP_EVICT, 9, pool_line(set, 0));
+        wait_idle("single error write", 2000);
+        send(OP_READ_ONCE, 14, pool_line(set, 1));
+        wait_idle("single error read", 2000);
+      end
+    end
+    check_registers("single errors and the mask");
+
+    // a double-bit error with the mask set poisons the set and counts, but no record leaves
+    // and none is counted as dropped
+    write_ctrl(1, 1, 1);
+    set = 174;
+    write_double_error(set, 11);
+    wait_records("masked double error");
+    axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
+    masked_before = board.records_masked;
+    received_before = board.records_received;
+    send(OP_READ_ONCE, 3, pool_line(set, 1));
+    wait_idle("masked double error", 2000);
+    send(OP_READ_UNIQUE, 5, pool_line(set, 2));
+    wait_idle("masked double error", 2000);
+    wait_cycles(60);
+    if (board.records_masked != masked_before + 1) begin
+      fail("the double-bit error under the mask was not found by the model");
+    end
+    if (board.records_received != received_before) begin
+      fail($sformatf("%0d RAS records left while the only error found was masked", board.records_received - received_before));
+    end
+    axi_read(ADDR_RAS_DROPPED, dropped_before, '1, 2'b00, value);
+    check_registers("masked double error");
+    clear_set(set);
+
+    // a release 2.0 handler that stops CORRECTED records writes the whole word 0x00000001,
+    // which clears the mask, so a double-bit error is reported as before
+    axi_write(ADDR_CTRL, 32'h0000_0001, 4'hf, 2'b00);
+    board.ctrl_event_enable = 1;
+    board.ctrl_corrected_report_enable = 0;
+    board.ctrl_uncorrected_report_mask = 0;
+    check_ctrl();
+    set = 175;
+    write_double_error(set, 50);
+    masked_before = board.records_masked;
+    send(OP_READ_ONCE, 3, pool_line(set, 1));
+    wait_idle("double error after a release 2.0 write", 2000);
+    if (board.records_masked != masked_before) begin
+      fail("the model masked an UNCORRECTED record after CTRL was written with bit 2 clear");
+    end
+    check_registers("double error after a release 2.0 write");
+    clear_set(set);
+
+    // A masked record takes no place in the priority: a stray acknowledgement is raised in
+    // the same cycle as the lookup's record at one of the offsets. Unmasked, the UNCORRECTED
+    // record drops the PROTOCOL record there.
+    for (int masked = 0; masked < 2; masked++) begin
+      write_ctrl(1, 1, masked);
+      wait_records("record priority");
+      axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
+      for (int offset = 2; offset <= 8; offset++) begin
+        longint accepted;
+        set = 176 + offset;
+        write_double_error(set, 20 + offset);
+        accepted = board.requests_accepted;
+        send(OP_READ_ONCE, 3, pool_line(set, 1));
+        wait_accepted(accepted + 1, "record priority");
+
+        // pushed after edge E, sampled at edge E + 1
+        wait_cycles(int'(board.accept_log[accepted] + offset - 2 - cycle));
+        @(posedge clk_core);
+        stray_acks.push_back((masked ? 0 : STRAY_DROPPED) | offset);
+        wait_idle("record priority", 2000);
+        clear_set(set);
+      end
+      wait_records("record priority");
+      axi_read_raw(ADDR_RAS_DROPPED, dropped_after);
+      if (masked && dropped_after != dropped_before) begin
+        fail($sformatf("RAS_DROPPED rose by %0d when stray acknowledgements met masked UNCORRECTED records", dropped_after - dropped_before));
+      end
+      if (!masked && dropped_after == dropped_before) begin
+        fail("no stray acknowledgement was raised in the cycle of an UNCORRECTED record");
+      end
+      check_registers("record priority");
+    end
+
+    // A record raised while the clk_div4 domain is in reset is dropped and counted, unless
+    // it is masked.
+    for (int masked = 0; masked < 2; masked++) begin
+      write_ctrl(1, 1, masked);
+      set = 190 + masked;
+      write_double_error(set, 5 + masked);
+      wait_records("double error in a RAS reset");
+      axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
+      rst_div4_n = 0;
+      wait_cycles(DIV4_RESET_MIN);
+      send(OP_READ_ONCE, 3, pool_line(set, 1));
+      wait_idle("double error in a RAS reset", 2000);
+      rst_div4_n = 1;
+      wait_cycles(40);
+      axi_read(ADDR_RAS_DROPPED, dropped_before + (masked ? 0 : 1), '1, 2'b00, value);
+      check_registers("double error in a RAS reset");
+      clear_set(set);
+    end
+
+    // nor while the core queue is full: twelve stray acknowledgements fill both queues, and
+    // the one after the masked error is dropped
+    write_ctrl(1, 1, 1);
+    set = 192;
+    write_double_error(set, 60);
+    wait_records("masked double error with full queues");
+    axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
+    ras_ready_percent = 0;
+    wait_cycles(8);
+    for (int k = 0; k < 12; k++) begin
+      @(posedge clk_core);
+      stray_acks.push_back(16 + k);
+      wait_cycles(8);
+    end
+    send(OP_READ_ONCE, 3, pool_line(set, 1));
+    wait_idle("masked double error with full queues", 2000);
+    @(posedge clk_core);
+    stray_acks.push_back(STRAY_DROPPED | 28);
+    wait_cycles(8);
+    ras_ready_percent = 100;
+    wait_records("masked double error with full queues");
+    axi_read(ADDR_RAS_DROPPED, dropped_before + 1, '1, 2'b00, value);
+    check_registers("masked double error with full queues");
+    clear_set(set);
+
+    write_ctrl(1, 1);
+    drain("report mask");
+    check_registers("report mask");
   endtask
 
   // resets
@@ -2395,6 +2578,14 @@
     sf_axi_command command;
     command = new();
     command.write = 0;
+    command.address = ADDR_CTRL;
+    command.expected = board.ctrl_value();
+    command.compare_mask = '1;
+    command.expected_response = 2'b00;
+    command.check = 1;
+    axi_queue.push_back(command);
+    command = new();
+    command.write = 0;
     command.address = ADDR_ID;
     command.expected = ID_VALUE;
     command.compare_mask = '1;
@@ -2409,8 +2600,7 @@
     fatal_cycle = cycle;
     board.at(cycle + 1);
     board.expect_record(ras_record(RAS_LINK_FATAL, 0, 0, 8'h00, 8'h00));
-    board.ctrl_event_enable = 0;
-    board.ctrl_corrected_report_enable = 1;
+    board.ctrl_reset();
     board.credit_limit = CREDIT_LIMIT_RESET;
   endfunction
 
@@ -2459,7 +2649,7 @@
       end
     end
     for (int offset = 0; offset < 4; offset++) begin
-      write_ctrl(1, 1);
+      write_ctrl(1, 1, 1);
       reset_in_traffic(1, 0, 0, CORE_RESET_MIN, offset, lines);
       // a request waits from the first cycle after the release
       accepted_before = board.requests_accepted;
@@ -2477,8 +2667,7 @@
 
   task automatic write_ctrl_after_reset();
     // the CTRL write lands during the sweep, so the end of the sweep is reported
-    board.ctrl_event_enable = 0;
-    board.ctrl_corrected_report_enable = 1;
+    board.ctrl_reset();
     write_ctrl(1, 1);
     board.at(cycle);
     board.expect_record(ras_record(RAS_INIT_DONE, 0, 0, 8'h00, 8'h00));
@@ -2495,6 +2684,9 @@
     for (int offset = 0; offset < 2; offset++) begin
       round_trip_min = 30;
       round_trip_max = 60;
+      // the mask is set, and reads 0 from the first access after the reset
+      write_ctrl(0, 1, 1);
+      check_ctrl();
       reset_in_traffic(0, 1, 0, DIV2_RESET_MIN + offset, offset, lines);
       wait_cycles(40);
       queue_stray_response(1 + offset, 2, 5 + offset, RSP_INVALID);
@@ -2534,6 +2726,8 @@
       if (low_cycles < 20) begin
         fail("the tracker did not fill with completions held");
       end
+      write_ctrl(1, 0, 1);
+      check_ctrl();
       expect_link_fatal();
       set_resets(1, 0, 1);
       wait_cycles(DIV2_RESET_MIN);
@@ -2586,7 +2780,8 @@
       end
     end
     for (int offset = 0; offset < 4; offset++) begin
-      // minimum length in mid-traffic
+      // minimum length in mid-traffic, with the mask kept
+      write_ctrl(0, 1, offset % 2);
       reset_in_traffic(0, 0, 1, DIV4_RESET_MIN, offset, lines);
       drain($sformatf("RAS reset %0d", offset));
 
@@ -2667,6 +2862,7 @@
       end
     end
     for (int offset = 0; offset < 4; offset++) begin
+      write_ctrl(0, 1, 1);
       reset_in_traffic(1, 1, 1, CORE_RESET_MIN, offset, lines);
       accepted_before = board.requests_accepted;
       send(OP_READ_UNIQUE, offset, lines[offset]);
@@ -2780,9 +2976,27 @@
     axi_write(ADDR_CTRL, 32'h0000_0002, 4'h0, 2'b00);
     axi_read(ADDR_CTRL, 32'h1, 32'h3, 2'b00, value);
     axi_write(ADDR_CTRL, 32'h0000_0002, 4'h1, 2'b00);
-    board.ctrl_event_enable = 0;
-    board.ctrl_corrected_report_enable = 1;
+    board.ctrl_reset();
     axi_read(ADDR_CTRL, 32'h2, 32'h3, 2'b00, value);
+
+    // uncorrected_report_mask takes a write only with byte 0 strobed
+    axi_write(ADDR_CTRL, 32'hffff_ff04, 4'he, 2'b00);
+    check_ctrl();
+    axi_write(ADDR_CTRL, 32'h0000_0006, 4'h1, 2'b00);
+    board.ctrl_uncorrected_report_mask = 1;
+    check_ctrl();
+    axi_write(ADDR_CTRL, 32'h0000_00f8, 4'he, 2'b00);
+    check_ctrl();
+    axi_write(ADDR_CTRL, 32'hffff_fffd, 4'h1, 2'b00);
+    board.ctrl_event_enable = 1;
+    board.ctrl_corrected_report_enable = 0;
+    check_ctrl();
+    axi_write(ADDR_CTRL, 32'h0000_00fb, 4'h1, 2'b00);
+    board.ctrl_corrected_report_enable = 1;
+    board.ctrl_uncorrected_report_mask = 0;
+    check_ctrl();
+    write_ctrl(0, 1);
+    check_ctrl();
     axi_write(ADDR_CREDIT_LIMIT, 32'h1234_5678, 4'h5, 2'b00);
     axi_read(ADDR_CREDIT_LIMIT, 32'h8834_8878, '1, 2'b00, value);
     axi_write(ADDR_CREDIT_LIMIT, 32'h7766_5544, 4'ha, 2'b00);
@@ -2838,6 +3052,29 @@
     send(OP_READ_ONCE, 4, pool_line(250, 1));
     drain("injection found");
     check_registers("registers");
+    scan_mode_ctrl();
+  endtask
+
+  // CTRL bit 2 reads 0 while scan_mode is high, since its flop is on no chain
+  // Every clock then runs from scan_clk, so the run ends here. scan_mode rises at a
+  // falling edge of scan_clk, where clk_core falls too, so the clock multiplexers
+  // switch between two low inputs.
+  task automatic scan_mode_ctrl();
+    logic [31:0] value;
+    logic [1:0] response;
+    bit answered;
+    write_ctrl(1, 0, 1);
+    check_ctrl();
+    wait_cycles(16);
+    phase_locked = 0;
+    @(negedge scan_clk);
+    scan_mode = 1;
+    u_axi_master.scan_clock_read(ADDR_CTRL, value, response, answered);
+    if (!answered) begin
+      fail("a CTRL read while scan_mode is high was not answered");
+    end else if (value !== 32'h0000_0001 || response !== 2'b00) begin
+      fail($sformatf("CTRL read %h with response %0d while scan_mode is high, expected %h", value, response, 32'h0000_0001));
+    end
   endtask
 
 endmodule
--- a/tb/sf_tb_axi_master.sv
+++ b/tb/sf_tb_axi_master.sv
@@ -3,6 +3,7 @@
   import sf_tb_pkg::*;
 (
   input  logic clk_core,
+  input  logic scan_clk,
   output logic axi_awvalid,
   input  logic axi_awready,
   output logic [11:0] axi_awaddr,
@@ -38,6 +39,7 @@
   logic axi_wvalid_seen;
   logic axi_awvalid_next;
   logic axi_wvalid_next;
+  bit scan_driving;
 
   initial begin
     axi_awvalid = 0;
@@ -54,7 +56,7 @@
   end
 
   always @(negedge clk_core) begin
-    if (!axi_enabled || div2_tick) begin
+    if (!scan_driving && (!axi_enabled || div2_tick)) begin
       if (!axi_enabled) begin
         // a transfer in progress is lost with the clk_div2 domain
         if (command != null) begin
@@ -222,4 +224,47 @@
     response_waiting = 0;
   endtask
 
+  // A read clocked by scan_clk while scan_mode is high, which ends the run. Inputs
+  // change and outputs are sampled at its falling edges, half a period from the
+  // rising edges that the slice takes.
+  task automatic scan_clock_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit answered);
+    bit ready;
+    int waited;
+    scan_driving = 1;
+    answered = 0;
+    @(negedge scan_clk);
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_bready = 0;
+    axi_arvalid = 1;
+    axi_araddr = address;
+    axi_rready = 1;
+
+    // address taken at the rising edge after a falling edge that saw arready
+    waited = 0;
+    do begin
+      ready = axi_arready;
+      @(negedge scan_clk);
+      waited++;
+    end while (!ready && waited < 20);
+    axi_arvalid = 0;
+    if (!ready) begin
+      return;
+    end
+
+    waited = 0;
+    while (!axi_rvalid && waited < 20) begin
+      @(negedge scan_clk);
+      waited++;
+    end
+    if (!axi_rvalid) begin
+      return;
+    end
+    data = axi_rdata;
+    response = axi_rresp;
+    answered = 1;
+    @(negedge scan_clk);
+    axi_rready = 0;
+  endtask
+
 endmodule
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -290,6 +290,7 @@
     // control registers held by the model
     bit ctrl_event_enable;
     bit ctrl_corrected_report_enable = 1;
+    bit ctrl_uncorrected_report_mask;
     logic [31:0] credit_limit = CREDIT_LIMIT_RESET;
     bit inject_armed;
     bit inject_double;
@@ -302,6 +303,7 @@
     longint records_raised;
     longint records_received;
     longint records_lost;
+    longint records_masked;
 
     // acceptance times, for the throughput figures
     longint accept_log[$];
@@ -354,8 +356,7 @@
       victims_seen = 0;
       model_corrected = 0;
       model_uncorrected = 0;
-      ctrl_event_enable = 0;
-      ctrl_corrected_report_enable = 1;
+      ctrl_reset();
       credit_limit = CREDIT_LIMIT_RESET;
       inject_armed = 0;
       expected_records.delete();
@@ -363,6 +364,29 @@
       records_raised = 0;
       records_received = 0;
       records_lost = 0;
+      records_masked = 0;
+    endfunction
+
+    // CTRL as reset leaves it
+    function void ctrl_reset();
+      ctrl_event_enable = 0;
+      ctrl_corrected_report_enable = 1;
+      ctrl_uncorrected_report_mask = 0;
+    endfunction
+
+    function logic [31:0] ctrl_value();
+      return ctrl_word(ctrl_event_enable, ctrl_corrected_report_enable, ctrl_uncorrected_report_mask);
+    endfunction
+
+    // the record of an error that a lookup names, unless CTRL stops it
+    function void expect_error_record(bit uncorrectable, int way, int set_index, logic [7:0] syndrome);
+      logic [3:0] kind;
+      kind = error_record_kind(uncorrectable, ctrl_corrected_report_enable, ctrl_uncorrected_report_mask);
+      if (kind != 0) begin
+        expect_record(ras_record(kind, way, set_index, syndrome, 8'h00));
+      end else if (uncorrectable) begin
+        records_masked++;
+      end
     endfunction
 
     // requests from the home agent
@@ -933,7 +957,7 @@
         model_lookups++;
         if (!set.poisoned) begin
           model_uncorrected++;
-          expect_record(ras_record(RAS_UNCORRECTED, error_way, set.index, set.ecc_syndrome[error_way], 8'h00));
+          expect_error_record(1, error_way, set.index, set.ecc_syndrome[error_way]);
           set.poisoned = 1;
         end
         expected[9:8] = STATUS_POISON;
@@ -957,9 +981,7 @@
       model_lookups++;
       if (error_way >= 0) begin
         model_corrected++;
-        if (ctrl_corrected_report_enable) begin
-          expect_record(ras_record(RAS_CORRECTED, error_way, set.index, set.ecc_syndrome[error_way], 8'h00));
-        end
+        expect_error_record(0, error_way, set.index, set.ecc_syndrome[error_way]);
         set.ecc_kind[error_way] = 0;
       end
 
