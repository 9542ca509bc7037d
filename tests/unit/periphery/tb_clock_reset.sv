`timescale 1ns/1ps

module tb_clock_reset;

  localparam int CORE_RESET_CYCLES = 9;
  localparam int DIV2_RESET_CYCLES = 5;
  localparam int DIV4_RESET_CYCLES = 9;
  localparam int HISTORY = 4096;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div2_n = 1'b1;
  logic rst_div4_n = 1'b1;

  logic clk_core_tree;
  logic clk_div2;
  logic clk_div4;
  logic core_reset;
  logic div2_reset;
  logic div4_reset;
  logic div2_in_reset;
  logic div4_in_reset;
  logic link_reset_start;
  logic div2_last;
  logic div4_last;

  sf_clock_reset dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .clk_core_tree(clk_core_tree),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .core_reset(core_reset),
    .div2_reset(div2_reset),
    .div4_reset(div4_reset),
    .div2_in_reset(div2_in_reset),
    .div4_in_reset(div4_in_reset),
    .link_reset_start(link_reset_start),
    .div2_last(div2_last),
    .div4_last(div4_last)
  );

  always #0.625 clk_core = !clk_core;

  // per clk_core edge: pins as sampled, divided rising edges, and the
  // values held in the cycle that the edge starts
  int edge_count = 0;
  logic core_pin [HISTORY];
  logic div2_pin [HISTORY];
  logic div4_pin [HISTORY];
  logic rise2 [HISTORY];
  logic rise4 [HISTORY];
  logic seen2 [HISTORY];
  logic seen4 [HISTORY];
  logic last2 [HISTORY];
  logic last4 [HISTORY];
  logic reset2 [HISTORY];
  logic reset4 [HISTORY];
  logic in_reset2 [HISTORY];
  logic in_reset4 [HISTORY];
  logic link_start [HISTORY];
  logic core_reset_at [HISTORY];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  // counted at once, so that a divided edge of the same instant finds it
  // whether it comes before or after the registers of clk_core update
  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    core_pin[edge_count] = rst_core_n;
    div2_pin[edge_count] = rst_div2_n;
    div4_pin[edge_count] = rst_div4_n;
    rise2[edge_count] = 1'b0;
    rise4[edge_count] = 1'b0;
    seen2[edge_count] = 1'bx;
    seen4[edge_count] = 1'bx;
  end

  always @(posedge clk_div2) begin
    rise2[edge_count] = 1'b1;
    seen2[edge_count] = div2_reset;
  end

  always @(posedge clk_div4) begin
    rise4[edge_count] = 1'b1;
    seen4[edge_count] = div4_reset;
  end

  always @(negedge clk_core) begin
    last2[edge_count] = div2_last;
    last4[edge_count] = div4_last;
    reset2[edge_count] = div2_reset;
    reset4[edge_count] = div4_reset;
    in_reset2[edge_count] = div2_in_reset;
    in_reset4[edge_count] = div4_in_reset;
    link_start[edge_count] = link_reset_start;
    core_reset_at[edge_count] = core_reset;
  end

  // stimulus on the falling edge, so each pin is seen at the next rising edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic align_to_div4(input int offset);
    @(posedge clk_div4);
    @(negedge clk_core);
    cycles(offset);
  endtask

  // every rising-edge figure of a window, checked from the specification's rules
  int release_edge;

  task automatic check_window(input int first, input int final_edge, input string name);
    int previous4;
    int previous2;
    previous2 = -1;
    previous4 = -1;
    for (int e = first; e < final_edge; e++) begin
      // entry register
      if (core_reset_at[e] !== !core_pin[e]) fail($sformatf("%s: core_reset at %0d", name, e));

      // phase outputs: low in core reset, else high before a divided rising edge
      if (core_pin[e - 1] === 1'b0 || core_pin[e] === 1'b0) begin
        if (core_pin[e - 1] === 1'b0 && last2[e] !== 1'b0) fail($sformatf("%s: div2_last high in reset at %0d", name, e));
        if (core_pin[e - 1] === 1'b0 && last4[e] !== 1'b0) fail($sformatf("%s: div4_last high in reset at %0d", name, e));
      end
      if (core_pin[e - 1] === 1'b1) begin
        if (last2[e] !== rise2[e + 1]) fail($sformatf("%s: div2_last %b before edge %0d with rise %b", name, last2[e], e + 1, rise2[e + 1]));
        if (last4[e] !== rise4[e + 1]) fail($sformatf("%s: div4_last %b before edge %0d with rise %b", name, last4[e], e + 1, rise4[e + 1]));
      end

      // copies of the divided resets, exact once clk_core is out of reset
      if (core_pin[e - 1] === 1'b1) begin
        if (in_reset2[e] !== reset2[e]) fail($sformatf("%s: div2_in_reset %b, div2_reset %b at %0d", name, in_reset2[e], reset2[e], e));
        if (in_reset4[e] !== reset4[e]) fail($sformatf("%s: div4_in_reset %b, div4_reset %b at %0d", name, in_reset4[e], reset4[e], e));
      end else begin
        if (in_reset2[e] !== 1'b1) fail($sformatf("%s: div2_in_reset low in core reset at %0d", name, e));
        if (in_reset4[e] !== 1'b1) fail($sformatf("%s: div4_in_reset low in core reset at %0d", name, e));
      end

      // divided periods: two and four cycles, and a short clk_div4 period
      // only while its domain is held in reset
      if (rise2[e] === 1'b1) begin
        if (previous2 >= 0 && e - previous2 < 2) fail($sformatf("%s: clk_div2 period %0d at %0d", name, e - previous2, e));
        previous2 = e;
      end
      if (rise4[e] === 1'b1) begin
        if (previous4 >= 0 && e - previous4 < 4) begin
          for (int c = previous4 - 1; c < e; c++) begin
            if (reset4[c] !== 1'b1) fail($sformatf("%s: short clk_div4 period %0d at %0d out of reset (cycle %0d)", name, e - previous4, e, c));
          end
        end
        if (previous4 >= 0 && e - previous4 < 2) fail($sformatf("%s: clk_div4 period %0d at %0d", name, e - previous4, e));
        previous4 = e;
      end
    end
  endtask

  // release of rst_core_n: first edge that samples the pin high after low
  task automatic check_release(input int released, input string name);
    int load;
    load = released + 1;
    if (rise2[load] !== 1'b0 || rise4[load] !== 1'b0) fail($sformatf("%s: divided edge at the load edge %0d", name, load));
    for (int j = 1; j <= 20; j++) begin
      if (rise2[load + j] !== ((j % 2) == 1)) fail($sformatf("%s: clk_div2 rise %b at load+%0d", name, rise2[load + j], j));
      if (rise4[load + j] !== ((j % 4) == 1)) fail($sformatf("%s: clk_div4 rise %b at load+%0d", name, rise4[load + j], j));
    end
    // divided domains see reset at two of their own edges after the load
    if (seen2[load + 3] !== 1'b1 || seen2[load + 5] !== 1'b1) fail($sformatf("%s: clk_div2 domain reset after load %b %b", name, seen2[load + 3], seen2[load + 5]));
    if (seen4[load + 5] !== 1'b1 || seen4[load + 9] !== 1'b1) fail($sformatf("%s: clk_div4 domain reset after load %b %b", name, seen4[load + 5], seen4[load + 9]));
    if (div2_pin[load + 6] === 1'b1 && seen2[load + 7] !== 1'b0) fail($sformatf("%s: clk_div2 domain still in reset at load+7", name));
    if (div4_pin[load + 12] === 1'b1 && seen4[load + 13] !== 1'b0) fail($sformatf("%s: clk_div4 domain still in reset at load+13", name));
    if (div2_pin[load + 6] === 1'b1 && in_reset2[load + 5] !== 1'b0) fail($sformatf("%s: div2_in_reset still high at load+5", name));
    if (div4_pin[load + 12] === 1'b1 && in_reset4[load + 9] !== 1'b0) fail($sformatf("%s: div4_in_reset still high at load+9", name));
    $display("%s: rst_core_n seen high at edge %0d, load at %0d, first divided rise at %0d", name, released, load, load + 1);
  endtask

  // divided edges at which the domain saw its reset, between two edges
  function automatic int reset_edges(input int first, input int final_edge, input bit div4);
    int count;
    count = 0;
    for (int e = first; e <= final_edge; e++) begin
      if (div4 ? (rise4[e] === 1'b1 && seen4[e] === 1'b1) : (rise2[e] === 1'b1 && seen2[e] === 1'b1)) count++;
    end
    return count;
  endfunction

  function automatic int link_pulses(input int first, input int final_edge);
    int count;
    count = 0;
    for (int e = first; e <= final_edge; e++) begin
      if (link_start[e] === 1'b1) count++;
    end
    return count;
  endfunction

  task automatic core_reset_case(input int offset);
    int asserted;
    int released;
    string name;
    name = $sformatf("rst_core_n alone, offset %0d", offset);
    align_to_div4(offset);
    rst_core_n = 1'b0;
    asserted = edge_count + 1;
    cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    released = edge_count + 1;
    cycles(30);
    check_window(asserted - 8, edge_count - 2, name);
    check_release(released, name);
    if (reset_edges(asserted, released + 1, 1) < 1) fail($sformatf("%s: clk_div4 domain not reset before the load", name));
    if (reset_edges(asserted, released + 1, 0) < 1) fail($sformatf("%s: clk_div2 domain not reset before the load", name));
    if (link_pulses(asserted - 2, edge_count - 1) != 0) fail($sformatf("%s: link_reset_start pulsed", name));
  endtask

  task automatic div2_reset_case(input int offset);
    int asserted;
    int released;
    string name;
    name = $sformatf("rst_div2_n alone, offset %0d", offset);
    align_to_div4(offset);
    rst_div2_n = 1'b0;
    asserted = edge_count + 1;
    cycles(DIV2_RESET_CYCLES);
    rst_div2_n = 1'b1;
    released = edge_count + 1;
    cycles(16);
    check_window(asserted - 8, edge_count - 2, name);
    if (reset_edges(asserted, released + 8, 0) < 2) fail($sformatf("%s: clk_div2 domain saw %0d reset edges", name, reset_edges(asserted, released + 8, 0)));
    if (reset_edges(asserted - 4, released + 8, 1) != 0) fail($sformatf("%s: clk_div4 domain reset", name));
    if (link_pulses(asserted - 2, edge_count - 1) != 1 || link_start[asserted + 1] !== 1'b1) fail($sformatf("%s: link_reset_start not one pulse at %0d", name, asserted + 1));
    $display("%s: %0d clk_div2 reset edges, link_reset_start at edge %0d", name, reset_edges(asserted, released + 8, 0), asserted + 1);
  endtask

  task automatic div4_reset_case(input int offset);
    int asserted;
    int released;
    string name;
    name = $sformatf("rst_div4_n alone, offset %0d", offset);
    align_to_div4(offset);
    rst_div4_n = 1'b0;
    asserted = edge_count + 1;
    cycles(DIV4_RESET_CYCLES);
    rst_div4_n = 1'b1;
    released = edge_count + 1;
    cycles(20);
    check_window(asserted - 8, edge_count - 2, name);
    if (reset_edges(asserted, released + 12, 1) < 2) fail($sformatf("%s: clk_div4 domain saw %0d reset edges", name, reset_edges(asserted, released + 12, 1)));
    if (reset_edges(asserted - 4, released + 8, 0) != 0) fail($sformatf("%s: clk_div2 domain reset", name));
    if (link_pulses(asserted - 2, edge_count - 1) != 0) fail($sformatf("%s: link_reset_start pulsed", name));
    $display("%s: %0d clk_div4 reset edges", name, reset_edges(asserted, released + 12, 1));
  endtask

  task automatic all_reset_case(input int offset);
    int asserted;
    int released;
    string name;
    name = $sformatf("all resets, offset %0d", offset);
    align_to_div4(offset);
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    asserted = edge_count + 1;
    cycles(DIV2_RESET_CYCLES);
    rst_div2_n = 1'b1;
    cycles(CORE_RESET_CYCLES - DIV2_RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_div4_n = 1'b1;
    released = edge_count + 1;
    cycles(30);
    check_window(asserted - 8, edge_count - 2, name);
    check_release(released, name);
    if (link_pulses(asserted - 2, edge_count - 1) != 0) fail($sformatf("%s: link_reset_start pulsed", name));
  endtask

  // rst_div2_n falls one cycle before rst_core_n: the pulse comes but the
  // core is already in reset when it is seen
  task automatic staggered_case(input int offset);
    int asserted;
    int released;
    string name;
    name = $sformatf("rst_div2_n then rst_core_n, offset %0d", offset);
    align_to_div4(offset);
    rst_div2_n = 1'b0;
    asserted = edge_count + 1;
    cycles(1);
    rst_core_n = 1'b0;
    cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    released = edge_count + 1;
    cycles(30);
    check_window(asserted - 8, edge_count - 2, name);
    check_release(released, name);
    if (core_reset_at[asserted + 1] !== 1'b1) fail($sformatf("%s: core not in reset with the pulse", name));
  endtask

  int first_release;

  initial begin
    // power-on reset from an unknown state
    cycles(CORE_RESET_CYCLES + 3);
    rst_core_n = 1'b1;
    first_release = edge_count + 1;
    cycles(30);
    check_window(first_release + 2, edge_count - 2, "power-on");
    check_release(first_release, "power-on");

    for (int offset = 0; offset < 4; offset++) core_reset_case(offset);
    for (int offset = 0; offset < 4; offset++) div2_reset_case(offset);
    for (int offset = 0; offset < 4; offset++) div4_reset_case(offset);
    for (int offset = 0; offset < 4; offset++) all_reset_case(offset);
    for (int offset = 0; offset < 4; offset++) staggered_case(offset);

    // whole run, once more, in one window
    check_window(first_release + 2, edge_count - 2, "whole run");

    // scan shift: every tree carries scan_clk
    scan_mode = 1'b1;
    for (int i = 0; i < 40; i++) begin
      #2.5 scan_clk = !scan_clk;
      #0.1;
      if (clk_core_tree !== scan_clk || clk_div2 !== scan_clk || clk_div4 !== scan_clk) begin
        fail($sformatf("shift mode: trees %b %b %b with scan_clk %b", clk_core_tree, clk_div2, clk_div4, scan_clk));
      end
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
