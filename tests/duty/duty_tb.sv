module duty_tb;

  sf_slice_tb u_bench ();

  localparam int SETS = 256;
  localparam int POISON_GROUPS = 32;
  localparam int ENTRIES = 24;
  localparam int PORTS = 4;
  localparam int SLOT_GROUPS = 6;

  // open gates counted at each edge of their domain, out of reset
  longint core_edges;
  longint div2_edges;
  longint div4_edges;
  longint plru_open;
  longint poison_open;
  longint allocation_open;
  longint result_open;
  longint slot_open;
  longint head_open;

  initial begin
    core_edges = 0;
    div2_edges = 0;
    div4_edges = 0;
    plru_open = 0;
    poison_open = 0;
    allocation_open = 0;
    result_open = 0;
    slot_open = 0;
    head_open = 0;
  end

  wire core_running = u_bench.dut.u_core.core_reset === 1'b0;

  always @(posedge u_bench.dut.clk_core_tree) begin
    core_edges += longint'(core_running);
  end

  always @(posedge u_bench.dut.clk_div2) begin
    div2_edges += longint'(core_running);
  end

  always @(posedge u_bench.dut.clk_div4) begin
    div4_edges += longint'(core_running);
  end

  for (genvar set = 0; set < SETS; set++) begin : g_plru
    always @(posedge u_bench.dut.clk_core_tree) begin
      plru_open += longint'(core_running && u_bench.dut.u_core.u_dir.g_plru[set].u_gate.enable === 1'b1);
    end
  end

  for (genvar group = 0; group < POISON_GROUPS; group++) begin : g_poison
    always @(posedge u_bench.dut.clk_core_tree) begin
      poison_open += longint'(core_running && u_bench.dut.u_core.u_dir.g_poison[group].u_gate.enable === 1'b1);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always @(posedge u_bench.dut.clk_core_tree) begin
      allocation_open += longint'(core_running
        && u_bench.dut.u_core.u_tracker.g_entry[entry].u_allocation_gate.enable === 1'b1);
      result_open += longint'(core_running && u_bench.dut.u_core.u_tracker.g_entry[entry].u_result_gate.enable === 1'b1);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_group
      always @(posedge u_bench.dut.clk_core_tree) begin
        slot_open += longint'(core_running
          && u_bench.dut.u_core.u_snoop.g_port[port].u_port.g_slot_group[group].u_gate.enable === 1'b1);
      end
    end

    always @(posedge u_bench.dut.clk_core_tree) begin
      head_open += longint'(core_running && u_bench.dut.u_core.u_snoop.g_port[port].u_port.u_head_gate.enable === 1'b1);
    end
  end

  function automatic real duty(input longint open, input longint edges, input int gates);
    return 100.0 * real'(open) / real'(edges) / real'(gates);
  endfunction

  final begin
    $display("DUTY edges clk_core %0d clk_div2 %0d clk_div4 %0d", core_edges, div2_edges, div4_edges);
    $display("DUTY plru_state gates %0d duty %.2f%%", SETS, duty(plru_open, core_edges, SETS));
    $display("DUTY poison_flags gates %0d duty %.2f%%", POISON_GROUPS, duty(poison_open, core_edges, POISON_GROUPS));
    $display("DUTY allocation_fields gates %0d duty %.2f%%", ENTRIES, duty(allocation_open, core_edges, ENTRIES));
    $display("DUTY result_fields gates %0d duty %.2f%%", ENTRIES, duty(result_open, core_edges, ENTRIES));
    $display("DUTY slot_queues gates %0d duty %.2f%%", PORTS * SLOT_GROUPS, duty(slot_open, core_edges, PORTS * SLOT_GROUPS));
    $display("DUTY head_holds gates %0d duty %.2f%%", PORTS, duty(head_open, core_edges, PORTS));
  end

endmodule
