diff -ruN a/tb/sf_ref_pkg.sv b/tb/sf_ref_pkg.sv
--- a/tb/sf_ref_pkg.sv
+++ b/tb/sf_ref_pkg.sv
@@ -319,4 +319,60 @@
     return ras_record(RAS_PROTOCOL, 0, 0, (source == PROTOCOL_STRAY_ACK) ? {2'b00, entry[5:0]} : 8'h00, detail);
   endfunction
 
+  // ERR_INJECT arm: one arm, which a later write replaces or disarms, applied
+  // to one own directory write with the fields of the last write taken before
+  // its D3 ends, and never again
+  typedef struct {
+    longint write_edge;
+    bit arm;
+    bit double_flip;
+    int bit_index;
+    bit used;
+    int set_index;
+    longint d3_edge;
+  } inject_write_t;
+
+  class sf_inject_rule;
+    inject_write_t writes[$];
+    int uses;
+
+    // a write taken at a clk_div2 edge, or a reset, which clears the arm
+    function void write(bit arm, bit double_flip, int bit_index, longint at_edge);
+      writes.push_back('{at_edge, arm, double_flip, bit_index, 0, -1, -1});
+    endfunction
+
+    function void reset(longint at_edge);
+      if (writes.size() == 0 || writes[$].arm) begin
+        writes.push_back('{at_edge, 0, 0, 0, 0, -1, -1});
+      end
+    endfunction
+
+    // the own directory write of a lookup whose D3 ends at edge d3_edge takes
+    // the arm of the last write before that edge, unless it was used
+    function bit take(longint d3_edge, int set_index, output bit double_flip, output int bit_index);
+      double_flip = 0;
+      bit_index = 0;
+      for (int i = writes.size() - 1; i >= 0; i--) begin
+        if (writes[i].write_edge < d3_edge) begin
+          if (!writes[i].arm || writes[i].used) begin
+            return 0;
+          end
+          writes[i].used = 1;
+          writes[i].set_index = set_index;
+          writes[i].d3_edge = d3_edge;
+          double_flip = writes[i].double_flip;
+          bit_index = writes[i].bit_index;
+          uses++;
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // ERR_INJECT bit 0 and STATUS bit 14 as far as the model has seen the uses
+    function bit armed();
+      return writes.size() > 0 && writes[$].arm && !writes[$].used;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/sf_slice_tb.sv b/tb/sf_slice_tb.sv
--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -405,6 +405,16 @@
     return (first > second) ? first : second;
   endfunction
 
+  // ERR_INJECT writes and resets at the pins, for the injection rule
+  always @(negedge clk_core) begin
+    if (!rst_core_n || !rst_div2_n) begin
+      board.inject_rule.reset(cycle);
+    end else if (phase_known && !div2_tick && axi_awvalid && axi_awready && axi_wvalid
+                 && axi_awaddr[11:2] == ADDR_ERR_INJECT[11:2] && axi_wstrb[0]) begin
+      board.inject_rule.write(axi_wdata[0], axi_wdata[1], int'(axi_wdata[7:2]), cycle + 1);
+    end
+  end
+
   sf_tb_monitor u_monitor (
     .clk_core(clk_core),
     .core_held(core_held),
@@ -468,6 +478,7 @@
       "errors": begin
         test_errors();
         test_poison_every_set();
+        test_inject_collision();
       end
       "reset_core": test_reset_core();
       "reset_div2": test_reset_div2();
@@ -475,6 +486,7 @@
       "reset_all": test_reset_all();
       "scenarios": test_scenarios();
       "registers": test_registers();
+      "inject_collision": test_inject_collision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -709,7 +721,7 @@
     status = '0;
     status[0] = 1;
     status[2] = board.poison_any();
-    status[14] = board.inject_armed;
+    status[14] = board.inject_rule.armed();
     axi_read(ADDR_STATUS, status, 32'h0000_7f07, 2'b00, value);
     for (int w = 0; w < 8; w++) begin
       axi_read(12'(ADDR_POISON_BASE + 4 * w), board.poison_word(w), '1, 2'b00, value);
@@ -2265,10 +2277,6 @@
   // error injection, poison and its clearing
   task automatic inject(int bit_index, bit double_flip);
     axi_write(ADDR_ERR_INJECT, {24'd0, 6'(bit_index), double_flip, 1'b1}, 4'hf, 2'b00);
-    board.inject_armed = 1;
-    board.inject_double = double_flip;
-    board.inject_bit = bit_index;
-    board.inject_arm_cycle = cycle;
   endtask
 
   task automatic test_errors();
@@ -3004,6 +3012,248 @@
     request_queue.push_back(board.build(request_opcode(data), request_agent(data), line));
   endtask
 
+  // ERR_INJECT writes around the use of the previous arm
+  // The second write leads or trails the request by 2 * offset + phase clk_core
+  // cycles, so at every offset the request's D3 ends in each clk_core cycle of
+  // a clk_div2 period.
+  localparam int FIRST_BIT = 10;
+  localparam int SECOND_BIT = 20;
+
+  task automatic test_inject_collision();
+    string broken;
+    int broken_count;
+    int phases_seen[int];
+    start_up();
+    write_ctrl(1, 1);
+
+    // write data with its address, so the second write's edge follows the
+    // offset, and every round is run even when several are broken
+    u_axi_master.data_delay_max = 0;
+    error_limit = 400;
+    broken = "";
+    broken_count = 0;
+    for (int offset = -16; offset < 16; offset++) begin
+      phases_seen[offset] = 0;
+      for (int round = 0; round < 3; round++) begin
+        string problem;
+        int phase;
+        int kind;
+        int d3_phase;
+        phase = (round < 2) ? round : (offset & 1);
+        kind = (round < 2) ? (offset & 1) : 2;
+        inject_collision_round(offset, phase, kind, 6 * (offset + 16) + 2 * round, problem, d3_phase);
+        if (round < 2) begin
+          phases_seen[offset] |= 1 << d3_phase;
+        end
+        if (problem != "") begin
+          broken = {broken, $sformatf(" %0d/%0d/%s", offset, phase, kind_name(kind))};
+          broken_count++;
+          fail($sformatf("inject_collision offset %0d phase %0d %s: %s", offset, phase, kind_name(kind), problem));
+
+          // a reset brings the model's counters and sets back in step with the slice
+          start_up();
+          write_ctrl(1, 1);
+        end
+      end
+      if (phases_seen[offset] != 3) begin
+        fail($sformatf("inject_collision offset %0d: the request's D3 did not end in both clk_core cycles of a clk_div2 period", offset));
+      end
+    end
+    if (broken_count == 0) begin
+      $display("INJECT summary: no round of 32 offsets broken, each with a single or double flip in both phases and a disarming write");
+    end else begin
+      $display("INJECT summary: %0d rounds broken (offset/phase/kind):%s", broken_count, broken);
+    end
+    inject_scan_forcing();
+    u_axi_master.data_delay_max = 1;
+    error_limit = ERROR_LIMIT;
+  endtask
+
+  // ERR_INJECT bit 0 reads the arm alone while scan_mode is high
+  // scan_mode rises in the clk_div2 cycle in which only the pending flag holds
+  // the second arm, after a use seen two edges after the second write. It
+  // rises at a falling edge of scan_clk, where clk_core falls too, and every
+  // clock then runs from scan_clk, so the run ends here.
+  task automatic inject_scan_forcing();
+    int set;
+    longint start;
+    longint write_edge;
+    longint d3_edge;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit answered;
+    int scan_edges;
+
+    set = 192;
+    fill_set_serial(set, 2, 0);
+    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(FIRST_BIT), 1'b0, 1'b1}, 4'hf, 2'b00);
+
+    // request one clk_div2 cycle ahead of the second write, as at offset -1
+    // phase 0, with the second falling edge of scan_clk 9 or 10 edges later;
+    // the write response is taken at once, so no transfer is open at that edge
+    u_axi_master.ready_percent = 100;
+    @(negedge scan_clk);
+    // the wait follows the two periods: two scan_clk periods (10 ns each) are
+    // 16 clk_core edges at 1.25 ns and 18 at 1.111 ns, and start comes all but
+    // 10 of them after this fall
+    scan_edges = $rtoi(2.0 * 10.0 / period_ns + 0.5);
+    start = cycle + scan_edges - 10;
+    while (cycle < start || div2_tick) begin
+      @(negedge clk_core);
+    end
+    start = cycle;
+    fork
+      begin
+        @(posedge clk_core);
+        send(OP_READ_SHARED, 5, pool_line(set, 0));
+      end
+      begin
+        wait_cycles(2);
+        @(posedge clk_core);
+        axi_write(ADDR_ERR_INJECT, {24'd0, 6'(SECOND_BIT), 1'b0, 1'b1}, 4'hf, 2'b00);
+      end
+      begin
+        repeat (2) begin
+          @(negedge scan_clk);
+        end
+        write_edge = board.inject_rule.writes[$].write_edge;
+        d3_edge = board.accept_of_line[pool_line(set, 0)] + INJECT_D3_AFTER_ACCEPT;
+        if (write_edge - d3_edge > 1 || write_edge < d3_edge || cycle - write_edge < 2 || cycle - write_edge > 3) begin
+          fail($sformatf("inject scan forcing: D3 at +%0d and the second write at +%0d, scan_mode due at +%0d, so the flag may not be set",
+                         d3_edge - start, write_edge - start, cycle - start));
+        end else begin
+          $display("INJECT scan: scan_mode rises %0d edges after the second write", cycle - write_edge);
+          phase_locked = 0;
+          scan_entered = 1;
+          scan_mode = 1;
+          u_axi_master.scan_clock_read(ADDR_ERR_INJECT, value, response, answered);
+          if (!answered) begin
+            fail("an ERR_INJECT read while scan_mode is high was not answered");
+          end else if (value !== {24'd0, 6'(SECOND_BIT), 2'b00} || response !== 2'b00) begin
+            fail($sformatf("ERR_INJECT read %h with response %0d while scan_mode is high, expected %h", value, response, {24'd0, 6'(SECOND_BIT), 2'b00}));
+          end
+        end
+      end
+    join
+  endtask
+
+  function automatic string kind_name(int kind);
+    return (kind == 0) ? "single" : ((kind == 1) ? "double" : "disarm");
+  endfunction
+
+  // kind 0 two single flips, 1 two double flips, 2 a single flip and a disarming write
+  // The sets of a round are first_set and the next, fresh in every round.
+  task automatic inject_collision_round(int offset, int phase, int kind, int first_set, output string problem, output int d3_phase);
+    int sets[2];
+    int first_write;
+    int errors_before;
+    longint start;
+    longint requested;
+    longint answered;
+    logic [31:0] after_response;
+    logic [31:0] after_use;
+    bit double_flip;
+    bit second_arm;
+    bit armed_with_response;
+    sf_axi_command with_response;
+    inject_write_t first;
+    inject_write_t second;
+
+    sets[0] = first_set;
+    sets[1] = first_set + 1;
+    double_flip = kind == 1;
+    second_arm = kind != 2;
+    for (int i = 0; i < 2; i++) begin
+      fill_set_serial(sets[i], 2, 0);
+    end
+    errors_before = errors;
+
+    // first arm
+    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(FIRST_BIT), double_flip, 1'b1}, 4'hf, 2'b00);
+    first_write = board.inject_rule.writes.size() - 1;
+
+    // request that writes the directory, against the second write
+    @(negedge clk_core);
+    while (div2_tick) begin
+      @(negedge clk_core);
+    end
+    start = cycle;
+    fork
+      begin
+        // queued at a rising edge, so the home agent drives it at the next falling one
+        wait_cycles(2 * ((offset > 0) ? offset : 0) + phase);
+        @(posedge clk_core);
+        send(OP_READ_SHARED, 5, pool_line(sets[0], 0));
+        requested = cycle - start;
+      end
+      begin
+        wait_cycles(2 * ((offset < 0) ? -offset : 0));
+        @(posedge clk_core);
+        with_response = new();
+        with_response.write = 0;
+        with_response.address = (phase == 0) ? ADDR_ERR_INJECT : ADDR_STATUS;
+        u_axi_master.start_side_read(with_response);
+        axi_write(ADDR_ERR_INJECT, {24'd0, 6'(SECOND_BIT), double_flip, second_arm}, 4'hf, 2'b00);
+        answered = cycle - start;
+        while (!with_response.done) begin
+          @(negedge clk_core);
+        end
+        axi_read_raw(ADDR_ERR_INJECT, after_response);
+      end
+    join
+    wait_idle("inject collision write", 2000);
+
+    // a later directory write for an arm that is still waiting
+    send(OP_READ_SHARED, 5, pool_line(sets[1], 0));
+    wait_idle("inject collision second write", 2000);
+    axi_read_raw(ADDR_ERR_INJECT, after_use);
+
+    // lookups that find the flips, and a second that finds the poison
+    for (int look = 0; look < 2; look++) begin
+      for (int i = 0; i < 2; i++) begin
+        send(OP_READ_ONCE, 14, pool_line(sets[i], 1));
+      end
+      wait_idle("inject collision read", 2000);
+    end
+    check_registers("inject collision");
+    for (int i = 0; i < 2; i++) begin
+      if (board.sets[sets[i]].poisoned) begin
+        board.flush_set(sets[i]);
+        axi_write(ADDR_POISON_CLEAR, 32'(sets[i]), 4'hf, 2'b00);
+        board.clear_poison(sets[i]);
+      end
+    end
+    wait_records("inject collision");
+
+    // the model's view of both writes
+    first = board.inject_rule.writes[first_write];
+    second = board.inject_rule.writes[first_write + 1];
+    armed_with_response = (with_response.address == ADDR_STATUS) ? with_response.result[14] : with_response.result[0];
+    d3_phase = int'((board.accept_of_line[pool_line(sets[0], 0)] + INJECT_D3_AFTER_ACCEPT - release_edge) % 2);
+    problem = "";
+    if (board.inject_rule.writes.size() != first_write + 2 || first.write_edge >= second.write_edge) begin
+      problem = "the bench did not see both ERR_INJECT writes at the pins";
+    end else if (after_response[7:1] != {6'(SECOND_BIT), double_flip}) begin
+      problem = $sformatf("ERR_INJECT read %h after the second write's response", after_response);
+    end else if (second.set_index != sets[0] && after_response[0] != second_arm) begin
+      problem = $sformatf("ERR_INJECT read %h after the second write's response, second arm %s", after_response,
+                          (second.set_index == sets[0]) ? "used by the request" : "not used by then");
+    end else if (second.set_index != sets[0] && armed_with_response != second_arm) begin
+      problem = $sformatf("%s read %h with the second write's response, second arm not used by then",
+                          (with_response.address == ADDR_STATUS) ? "STATUS" : "ERR_INJECT", with_response.result);
+    end else if (after_use[0]) begin
+      problem = $sformatf("ERR_INJECT read %h after both directory writes", after_use);
+    end else if (errors != errors_before) begin
+      problem = "the slice's records, poison or completions differ from the injection rule";
+    end
+
+    $display("INJECT offset %0d phase %0d: %s, request at +%0d, D3 ends at +%0d (phase %0d), second write at +%0d answered at +%0d, ERR_INJECT then %h, bit %0d to set %0d, bit %0d to set %0d, %s",
+             offset, phase, kind_name(kind), requested,
+             board.accept_of_line[pool_line(sets[0], 0)] + INJECT_D3_AFTER_ACCEPT - start, d3_phase,
+             second.write_edge - start, answered, after_response, FIRST_BIT, first.set_index, SECOND_BIT, second.set_index,
+             (problem == "") ? "kept" : {"BROKEN: ", problem});
+  endtask
+
   // every register
   task automatic test_registers();
     logic [31:0] value;
diff -ruN a/tb/sf_tb_axi_master.sv b/tb/sf_tb_axi_master.sv
--- a/tb/sf_tb_axi_master.sv
+++ b/tb/sf_tb_axi_master.sv
@@ -33,6 +33,7 @@
   logic [31:0] read_seen;
   logic [1:0] response_seen;
   int ready_percent = 70;
+  int data_delay_max = 1;
   int running;
   int read_idle_ticks;
   logic axi_awvalid_seen;
@@ -40,6 +41,9 @@
   logic axi_awvalid_next;
   logic axi_wvalid_next;
   bit scan_driving;
+  sf_axi_command side_read;
+  bit side_started;
+  bit side_address_done;
 
   initial begin
     axi_awvalid = 0;
@@ -101,6 +105,9 @@
       write_open = command.write && address_done && data_done;
       read_open = !command.write && address_done;
     end
+    if (side_read != null && side_address_done) begin
+      read_open = 1;
+    end
     if (axi_arready && read_open) begin
       fail("axi_arready high while a read is in progress");
     end
@@ -127,12 +134,12 @@
 
   task automatic run_command();
     bit ready;
-    if (command == null && axi_queue.size() > 0) begin
+    if (command == null && axi_queue.size() > 0 && !(side_read != null && side_started)) begin
       command = axi_queue.pop_front();
       address_done = 0;
       data_done = 0;
       response_waiting = 0;
-      data_delay = command.write ? random_range(0, 1) : 0;
+      data_delay = command.write ? random_range(0, data_delay_max) : 0;
     end
     ready = chance(ready_percent);
     axi_awvalid_next = 0;
@@ -148,6 +155,9 @@
     axi_arprot <= 3'($urandom());
     axi_bready <= ready;
     axi_rready <= ready;
+    if (side_read != null) begin
+      run_side_read();
+    end
     if (command == null) begin
       return;
     end
@@ -203,6 +213,34 @@
       end
     end
   endtask
+
+  // a read whose address goes out with the next write response, while that
+  // write command is still open
+  task automatic start_side_read(sf_axi_command read);
+    side_read = read;
+    side_started = 0;
+    side_address_done = 0;
+  endtask
+
+  task automatic run_side_read();
+    axi_rready <= 1;
+    if (side_address_done) begin
+      if (axi_rvalid) begin
+        side_read.response = axi_rresp;
+        side_read.result = axi_rdata;
+        side_read.done = 1;
+        side_read.done_cycle = cycle + 2;
+        side_read = null;
+      end
+    end else if (side_started || axi_bvalid) begin
+      side_started = 1;
+      axi_arvalid <= 1;
+      axi_araddr <= side_read.address;
+      if (axi_arready) begin
+        side_address_done = 1;
+      end
+    end
+  endtask
 
   task automatic finish(logic [1:0] response, logic [31:0] data);
     if ($isunknown({response, command.write ? 32'h0 : data})) begin
diff -ruN a/tb/sf_tb_home_agent.sv b/tb/sf_tb_home_agent.sv
--- a/tb/sf_tb_home_agent.sv
+++ b/tb/sf_tb_home_agent.sv
@@ -69,6 +69,10 @@
 
   task automatic take_completion();
     bit ready;
+    if (scan_entered) begin
+      ha_cpl_ready <= 1'b0;
+      return;
+    end
     if (completion_waiting) begin
       if (!ha_cpl_valid || ha_cpl_data !== completion_data) begin
         fail($sformatf("ha_cpl_valid or ha_cpl_data changed before the handshake (%h to %h)", completion_data, ha_cpl_data));
diff -ruN a/tb/sf_tb_pkg.sv b/tb/sf_tb_pkg.sv
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -6,7 +6,10 @@
   // a lookup enters I1 no earlier than edge 1 after acceptance and ends D3 at least 4 edges before its completion
   localparam longint LOOKUP_AFTER_ACCEPT = 1;
   localparam longint COMPLETION_AFTER_LOOKUP = 4;
+  // an unstalled lookup's D3 ends 4 edges after its acceptance edge
+  localparam longint INJECT_D3_AFTER_ACCEPT = 4;
   localparam int ERROR_LIMIT = 20;
+  int error_limit = ERROR_LIMIT;
 
   // bench time and state, written by the top
   longint cycle;
@@ -36,6 +39,10 @@
   bit grant_hold[AGENTS];
   int ras_ready_percent = 100;
 
+  // set once scan_mode rises at the end of a run, when the home agent stops
+  // taking completions, since the slice then runs from scan_clk
+  bit scan_entered;
+
   // divided clock edges as the bench derives them from the reset release
   bit phase_locked;
   bit div2_tick;
@@ -78,7 +85,7 @@
   function automatic void fail(string message);
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
-    if (errors >= ERROR_LIMIT) begin
+    if (errors >= error_limit) begin
       $display("BENCH FAIL: stopped after %0d errors", errors);
       $error("sf_slice_tb failed");
       $finish;
@@ -292,10 +299,8 @@
     bit ctrl_corrected_report_enable = 1;
     bit ctrl_uncorrected_report_mask;
     logic [31:0] credit_limit = CREDIT_LIMIT_RESET;
-    bit inject_armed;
-    bit inject_double;
-    int inject_bit;
-    longint inject_arm_cycle;
+    sf_inject_rule inject_rule;
+    longint accept_of_line[logic [45:0]];
 
     // RAS records
     sf_record expected_records[$];
@@ -325,6 +330,7 @@
         entry_kind[e] = 0;
       end
       next_tag = 1;
+      inject_rule = new();
     endfunction
 
     // pin cycle of the event that the next call reports
@@ -358,7 +364,7 @@
       model_uncorrected = 0;
       ctrl_reset();
       credit_limit = CREDIT_LIMIT_RESET;
-      inject_armed = 0;
+      inject_rule.reset(stamp);
       expected_records.delete();
       early_records.delete();
       records_raised = 0;
@@ -443,6 +449,7 @@
       sets[request.set].pending.push_back(request);
       accepted_list.push_back(request);
       accept_log.push_back(stamp);
+      accept_of_line[request.line] = stamp;
       requests_accepted++;
       note($sformatf("accept tag %0d %s agent %0d line %h set %0d", request.tag, opcode_name(request.opcode), request.agent, request.line, request.set));
     endfunction
@@ -890,6 +897,8 @@
       logic [31:0] expected;
       int error_way;
       int way;
+      bit double_flip;
+      int bit_index;
 
       if (request.after_fatal || link_fatal) begin
         request.processed = 1;
@@ -1016,13 +1025,13 @@
 
       if (outcome.write) begin
         model_updates++;
-        if (inject_armed && request.accept_cycle > inject_arm_cycle) begin
-          inject_armed = 0;
+        if (inject_rule.take(request.accept_cycle + INJECT_D3_AFTER_ACCEPT, set.index, double_flip, bit_index)) begin
+          note($sformatf("set %0d: tag %0d takes the injection of bit %0d%s", set.index, request.tag, bit_index, double_flip ? " and the next" : ""));
           if (request.way < 0) begin
             fail("error injection went into a way that the bench cannot name");
           end else begin
-            set.ecc_kind[request.way] = inject_double ? 2 : 1;
-            set.ecc_syndrome[request.way] = flip_syndrome(inject_bit, inject_double);
+            set.ecc_kind[request.way] = double_flip ? 2 : 1;
+            set.ecc_syndrome[request.way] = flip_syndrome(bit_index, double_flip);
           end
         end
       end
