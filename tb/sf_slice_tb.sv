`timescale 1ns / 1ps

module sf_slice_tb;
  import sf_pkg::*;
  import sf_ref_pkg::*;
  import sf_tb_pkg::*;

  // reset lengths and sequencing of the specification, in clk_core cycles
  localparam int CORE_RESET_MIN = 9;
  localparam int DIV2_RESET_MIN = 5;
  localparam int DIV4_RESET_MIN = 9;
  localparam int SWEEP_CYCLES = 256;
  localparam longint WATCHDOG_CYCLES = 200000;

  real period_ns = 1.25;
  string test_name;
  int seed;

  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_div2_n = 0;
  logic rst_div4_n = 0;
  logic div2_phase;
  logic div4_phase;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic ha_req_valid;
  logic ha_req_ready;
  logic [63:0] ha_req_data;
  logic ha_cpl_valid;
  logic ha_cpl_ready;
  logic [31:0] ha_cpl_data;
  logic ha_ack_valid;
  logic [5:0] ha_ack_entry;

  logic ccix0_snp0_valid, ccix0_snp1_valid, ccix1_snp0_valid, ccix1_snp1_valid;
  logic ccix2_snp0_valid, ccix2_snp1_valid, ccix3_snp0_valid, ccix3_snp1_valid;
  logic [79:0] ccix0_snp0_data, ccix0_snp1_data, ccix1_snp0_data, ccix1_snp1_data;
  logic [79:0] ccix2_snp0_data, ccix2_snp1_data, ccix3_snp0_data, ccix3_snp1_data;
  logic ccix0_snp0_credit, ccix0_snp1_credit, ccix1_snp0_credit, ccix1_snp1_credit;
  logic ccix2_snp0_credit, ccix2_snp1_credit, ccix3_snp0_credit, ccix3_snp1_credit;
  logic ccix0_rsp0_valid, ccix0_rsp1_valid, ccix1_rsp0_valid, ccix1_rsp1_valid;
  logic ccix2_rsp0_valid, ccix2_rsp1_valid, ccix3_rsp0_valid, ccix3_rsp1_valid;
  logic [23:0] ccix0_rsp0_data, ccix0_rsp1_data, ccix1_rsp0_data, ccix1_rsp1_data;
  logic [23:0] ccix2_rsp0_data, ccix2_rsp1_data, ccix3_rsp0_data, ccix3_rsp1_data;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic ras_valid;
  logic ras_ready;
  logic [31:0] ras_data;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // scan_in is ignored in functional mode
  always @(negedge clk_core) begin
    scan_in <= 8'($urandom());
  end

  sf_slice dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .div2_phase(div2_phase),
    .div4_phase(div4_phase),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry),
    .ccix0_snp0_valid(ccix0_snp0_valid),
    .ccix0_snp0_data(ccix0_snp0_data),
    .ccix0_snp0_credit(ccix0_snp0_credit),
    .ccix0_rsp0_valid(ccix0_rsp0_valid),
    .ccix0_rsp0_data(ccix0_rsp0_data),
    .ccix0_snp1_valid(ccix0_snp1_valid),
    .ccix0_snp1_data(ccix0_snp1_data),
    .ccix0_snp1_credit(ccix0_snp1_credit),
    .ccix0_rsp1_valid(ccix0_rsp1_valid),
    .ccix0_rsp1_data(ccix0_rsp1_data),
    .ccix1_snp0_valid(ccix1_snp0_valid),
    .ccix1_snp0_data(ccix1_snp0_data),
    .ccix1_snp0_credit(ccix1_snp0_credit),
    .ccix1_rsp0_valid(ccix1_rsp0_valid),
    .ccix1_rsp0_data(ccix1_rsp0_data),
    .ccix1_snp1_valid(ccix1_snp1_valid),
    .ccix1_snp1_data(ccix1_snp1_data),
    .ccix1_snp1_credit(ccix1_snp1_credit),
    .ccix1_rsp1_valid(ccix1_rsp1_valid),
    .ccix1_rsp1_data(ccix1_rsp1_data),
    .ccix2_snp0_valid(ccix2_snp0_valid),
    .ccix2_snp0_data(ccix2_snp0_data),
    .ccix2_snp0_credit(ccix2_snp0_credit),
    .ccix2_rsp0_valid(ccix2_rsp0_valid),
    .ccix2_rsp0_data(ccix2_rsp0_data),
    .ccix2_snp1_valid(ccix2_snp1_valid),
    .ccix2_snp1_data(ccix2_snp1_data),
    .ccix2_snp1_credit(ccix2_snp1_credit),
    .ccix2_rsp1_valid(ccix2_rsp1_valid),
    .ccix2_rsp1_data(ccix2_rsp1_data),
    .ccix3_snp0_valid(ccix3_snp0_valid),
    .ccix3_snp0_data(ccix3_snp0_data),
    .ccix3_snp0_credit(ccix3_snp0_credit),
    .ccix3_rsp0_valid(ccix3_rsp0_valid),
    .ccix3_rsp0_data(ccix3_rsp0_data),
    .ccix3_snp1_valid(ccix3_snp1_valid),
    .ccix3_snp1_data(ccix3_snp1_data),
    .ccix3_snp1_credit(ccix3_snp1_credit),
    .ccix3_rsp1_valid(ccix3_rsp1_valid),
    .ccix3_rsp1_data(ccix3_rsp1_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ras_valid(ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data)
  );

  // agents
  sf_tb_home_agent u_home_agent (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry)
  );

  sf_tb_ccix_partner #(.PORT(0)) u_partner0 (
    .clk_core(clk_core),
    .snp0_valid(ccix0_snp0_valid),
    .snp0_data(ccix0_snp0_data),
    .snp0_credit(ccix0_snp0_credit),
    .rsp0_valid(ccix0_rsp0_valid),
    .rsp0_data(ccix0_rsp0_data),
    .snp1_valid(ccix0_snp1_valid),
    .snp1_data(ccix0_snp1_data),
    .snp1_credit(ccix0_snp1_credit),
    .rsp1_valid(ccix0_rsp1_valid),
    .rsp1_data(ccix0_rsp1_data)
  );

  sf_tb_ccix_partner #(.PORT(1)) u_partner1 (
    .clk_core(clk_core),
    .snp0_valid(ccix1_snp0_valid),
    .snp0_data(ccix1_snp0_data),
    .snp0_credit(ccix1_snp0_credit),
    .rsp0_valid(ccix1_rsp0_valid),
    .rsp0_data(ccix1_rsp0_data),
    .snp1_valid(ccix1_snp1_valid),
    .snp1_data(ccix1_snp1_data),
    .snp1_credit(ccix1_snp1_credit),
    .rsp1_valid(ccix1_rsp1_valid),
    .rsp1_data(ccix1_rsp1_data)
  );

  sf_tb_ccix_partner #(.PORT(2)) u_partner2 (
    .clk_core(clk_core),
    .snp0_valid(ccix2_snp0_valid),
    .snp0_data(ccix2_snp0_data),
    .snp0_credit(ccix2_snp0_credit),
    .rsp0_valid(ccix2_rsp0_valid),
    .rsp0_data(ccix2_rsp0_data),
    .snp1_valid(ccix2_snp1_valid),
    .snp1_data(ccix2_snp1_data),
    .snp1_credit(ccix2_snp1_credit),
    .rsp1_valid(ccix2_rsp1_valid),
    .rsp1_data(ccix2_rsp1_data)
  );

  sf_tb_ccix_partner #(.PORT(3)) u_partner3 (
    .clk_core(clk_core),
    .snp0_valid(ccix3_snp0_valid),
    .snp0_data(ccix3_snp0_data),
    .snp0_credit(ccix3_snp0_credit),
    .rsp0_valid(ccix3_rsp0_valid),
    .rsp0_data(ccix3_rsp0_data),
    .snp1_valid(ccix3_snp1_valid),
    .snp1_data(ccix3_snp1_data),
    .snp1_credit(ccix3_snp1_credit),
    .rsp1_valid(ccix3_rsp1_valid),
    .rsp1_data(ccix3_rsp1_data)
  );

  sf_tb_axi_master u_axi_master (
    .clk_core(clk_core),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  sf_tb_ras_sink u_ras_sink (
    .clk_core(clk_core),
    .ras_valid(ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data)
  );

  // clock phase and reset state as the bench derives them from the pins
  longint core_low_edge = -1;
  longint div2_low_edge = -1;
  longint div4_low_edge = -1;
  longint div2_run_edge = 0;
  longint div2_partner_edge = 0;
  longint div4_run_edge = 0;
  logic core_held;
  logic sweep_window;
  logic ready_due;
  logic div2_held;
  logic div4_held;
  logic fatal_window;
  logic phase_known;
  logic expect_div2_phase;
  logic expect_div4_phase;
  bit core_pin_seen;
  bit div2_pin_seen;
  bit div4_pin_seen;

  // the count-th divided edge after edge "after"; the divided edges follow R+2
  function automatic longint divided_edge_after(longint after, int ratio, int count);
    longint edge_cycle;
    int found;
    edge_cycle = release_edge + 2;
    found = 0;
    forever begin
      if (edge_cycle > after) begin
        found++;
        if (found == count) begin
          return edge_cycle;
        end
      end
      edge_cycle += longint'(ratio);
    end
  endfunction

  always @(posedge clk_core) begin
    longint relative;
    cycle++;

    // rst_core_n sampled at this edge
    if (!rst_core_n) begin
      if (core_pin_seen || core_low_edge < 0) begin
        core_low_edge = cycle;
      end
      core_pin_seen = 0;
      release_edge = -1;
    end else if (!core_pin_seen) begin
      core_pin_seen = 1;
      release_edge = cycle;
      phase_locked = 1;
      div2_run_edge = cycle + 8;
      div2_partner_edge = cycle + 8;
      div4_run_edge = cycle + 14;
    end

    // port-side and RAS resets
    if (!rst_div2_n) begin
      if (div2_pin_seen || div2_low_edge < 0) begin
        div2_low_edge = cycle;
      end
      div2_pin_seen = 0;
    end else if (!div2_pin_seen) begin
      div2_pin_seen = 1;
      if (release_edge >= 0 && release_edge < cycle) begin
        div2_run_edge = max_edge(div2_run_edge, divided_edge_after(cycle + 1, 2, 2));
        div2_partner_edge = max_edge(div2_partner_edge, divided_edge_after(cycle + 1, 2, 4));
      end
    end
    if (!rst_div4_n) begin
      if (div4_pin_seen || div4_low_edge < 0) begin
        div4_low_edge = cycle;
      end
      div4_pin_seen = 0;
    end else if (!div4_pin_seen) begin
      div4_pin_seen = 1;
      if (release_edge >= 0 && release_edge < cycle) begin
        div4_run_edge = max_edge(div4_run_edge, divided_edge_after(cycle + 1, 4, 2));
      end
    end

    // divided edges at R+2, R+4 and R+2, R+6 after rst_core_n
    relative = (release_edge >= 0) ? cycle - release_edge : -1;
    phase_known = relative >= 1;
    expect_div2_phase = relative >= 1 && relative % 2 == 1;
    expect_div4_phase = relative >= 1 && relative % 4 == 1;
    if (relative >= 2) begin
      div2_tick = relative % 2 == 0;
      div4_tick = relative % 4 == 2;
    end else begin
      div2_tick = 0;
      div4_tick = 0;
    end
    core_active = rst_core_n && relative >= 1;

    // drives made at a tick are sampled at the next divided edge
    div2_active = core_active && rst_div2_n && div2_pin_seen && cycle + 2 >= div2_partner_edge;
    div4_active = core_active && rst_div4_n && div4_pin_seen && cycle + 4 >= div4_run_edge;
    axi_enabled = core_active && rst_div2_n && div2_pin_seen;

    // windows in which outputs must stay idle
    core_held = core_low_edge >= 0 && cycle >= core_low_edge + 1 && (release_edge < 0 || cycle < release_edge + 1);
    sweep_window = (core_low_edge >= 0 && cycle >= core_low_edge + 1 && release_edge < 0)
      || (release_edge >= 0 && cycle < release_edge + SWEEP_CYCLES + 1);
    ready_due = release_edge >= 0 && cycle == release_edge + SWEEP_CYCLES + 1;
    div2_held = (core_low_edge >= 0 && cycle >= core_low_edge + 5 && (release_edge < 0 || cycle < div2_run_edge))
      || (div2_low_edge >= 0 && cycle >= div2_low_edge + 5 && (!div2_pin_seen || cycle < div2_run_edge));
    div4_held = (core_low_edge >= 0 && cycle >= core_low_edge + 9 && (release_edge < 0 || cycle < div4_run_edge))
      || (div4_low_edge >= 0 && cycle >= div4_low_edge + 9 && (!div4_pin_seen || cycle < div4_run_edge));
    fatal_window = link_fatal && cycle >= fatal_cycle + 3;

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  function automatic longint max_edge(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  sf_tb_monitor u_monitor (
    .clk_core(clk_core),
    .core_held(core_held),
    .sweep_window(sweep_window),
    .div2_held(div2_held),
    .div4_held(div4_held),
    .fatal_window(fatal_window),
    .ready_due(ready_due),
    .phase_known(phase_known),
    .expect_div2_phase(expect_div2_phase),
    .expect_div4_phase(expect_div4_phase),
    .div2_phase(div2_phase),
    .div4_phase(div4_phase),
    .scan_out(scan_out),
    .ha_req_ready(ha_req_ready),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_data(ha_cpl_data),
    .snoop_valid({ccix3_snp1_valid, ccix3_snp0_valid, ccix2_snp1_valid, ccix2_snp0_valid,
                  ccix1_snp1_valid, ccix1_snp0_valid, ccix0_snp1_valid, ccix0_snp0_valid}),
    .snoop_data({ccix3_snp1_data, ccix3_snp0_data, ccix2_snp1_data, ccix2_snp0_data,
                 ccix1_snp1_data, ccix1_snp0_data, ccix0_snp1_data, ccix0_snp0_data}),
    .axi_awready(axi_awready),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ras_valid(ras_valid),
    .ras_data(ras_data)
  );

  // run
  initial begin
    board = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int s = 0; s < SETS; s++) begin
      tag_salt[s] = {1'($urandom()), 32'($urandom())};
      slice_salt[s] = 5'($urandom());
    end
    $display("sf_slice_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "hotset": test_hotset();
      "credits": test_credits();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_div2": test_reset_div2();
      "reset_div4": test_reset_div4();
      "reset_all": test_reset_all();
      "scenarios": test_scenarios();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("the model named %0d ways and %0d victims exactly", board.exact_ways, board.exact_victims));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("sf_slice_tb failed");
    end
    $finish;
  endtask

  // common steps
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  // drive pins in the middle of a cycle, ahead of the next rising edge
  task automatic set_resets(logic core_n, logic div2_n, logic div4_n);
    rst_core_n = core_n;
    rst_div2_n = div2_n;
    rst_div4_n = div4_n;
  endtask

  function automatic void bench_core_reset();
    board.core_reset();
    request_queue.delete();
    stray_acks.delete();
    stray_responses.delete();
    foreach (axi_queue[i]) begin
      axi_queue[i].aborted = 1;
      axi_queue[i].done = 1;
    end
    axi_queue.delete();
    link_fatal = 0;
    cpl_hold = 0;
    ack_hold = 0;
    for (int p = 0; p < PORTS; p++) begin
      credit_withhold[p] = 0;
    end
    for (int a = 0; a < AGENTS; a++) begin
      response_hold[a] = 0;
      grant_hold[a] = 0;
    end
  endfunction

  // every reset together, then the sweep
  task automatic reset_together(int length);
    @(negedge clk_core);
    set_resets(0, 0, 0);
    @(posedge clk_core);
    bench_core_reset();
    wait_cycles(length);
    set_resets(1, 1, 1);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!ha_req_ready) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("ha_req_ready did not rise after the sweep");
        return;
      end
    end
  endtask

  task automatic start_up();
    wait_cycles(3);
    reset_together(CORE_RESET_MIN + int'($urandom_range(3)));
    wait_cycles(SWEEP_CYCLES);
    wait_ready(200);
  endtask

  function automatic int open_victims();
    int count;
    count = 0;
    for (int s = 0; s < SETS; s++) begin
      foreach (board.sets[s].victims[i]) begin
        if (board.sets[s].victims[i].observed && !board.sets[s].victims[i].closed) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic wait_idle(string where, int limit);
    int waited;
    waited = 0;
    while (!(request_queue.size() == 0 && board.idle() && open_victims() == 0 && stray_acks.size() == 0)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the slice did not drain in %0d cycles (%0d requests open, %0d unacknowledged, %0d victims open)", where, limit, board.by_tag.num(), board.awaiting_ack.num(), open_victims()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  task automatic drain(string where);
    cpl_hold = 0;
    ack_hold = 0;
    for (int a = 0; a < AGENTS; a++) begin
      response_hold[a] = 0;
      grant_hold[a] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      credit_withhold[p] = 0;
    end
    wait_idle(where, 20000);
    board.quiesce(where);
  endtask

  // requests
  task automatic send(logic [3:0] opcode, int agent, logic [45:0] line);
    int waited;
    waited = 0;
    while (board.is_busy(line) || board.by_tag.num() + request_queue.size() > 96) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("line %h stayed busy", line));
        return;
      end
    end
    request_queue.push_back(board.build(opcode, 4'(agent), line));
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (request_queue.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("requests were not accepted");
        return;
      end
    end
  endtask

  // register access
  task automatic axi_access(sf_axi_command command);
    int waited;
    axi_queue.push_back(command);
    waited = 0;
    while (!command.done) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI access to 0x%03h did not finish", command.address));
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] expected, logic [31:0] compare_mask, logic [1:0] response, output logic [31:0] value);
    sf_axi_command command;
    command = new();
    command.write = 0;
    command.address = address;
    command.expected = expected;
    command.compare_mask = compare_mask;
    command.expected_response = response;
    command.check = 1;
    axi_access(command);
    value = command.result;
  endtask

  task automatic axi_read_raw(logic [11:0] address, output logic [31:0] value);
    sf_axi_command command;
    command = new();
    command.write = 0;
    command.address = address;
    command.check = 0;
    axi_access(command);
    value = command.result;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response);
    sf_axi_command command;
    command = new();
    command.write = 1;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.expected_response = response;
    command.check = 1;
    axi_access(command);
  endtask

  task automatic write_ctrl(bit event_enable, bit corrected_enable);
    axi_write(ADDR_CTRL, {30'd0, corrected_enable, event_enable}, 4'hf, 2'b00);
    board.ctrl_event_enable = event_enable;
    board.ctrl_corrected_report_enable = corrected_enable;
  endtask

  // counters and status against the model, with the slice idle
  task automatic check_registers(string where);
    logic [31:0] value;
    logic [31:0] replays;
    logic [31:0] status;
    longint dropped;

    wait_records(where);
    axi_read(ADDR_ID, ID_VALUE, '1, 2'b00, value);
    axi_read_raw(ADDR_REPLAYS, replays);
    axi_read(ADDR_LOOKUPS, 32'(board.model_lookups + replays), '1, 2'b00, value);
    axi_read(ADDR_UPDATES, 32'(board.model_updates), '1, 2'b00, value);
    axi_read(ADDR_SNOOPS, 32'(board.snoops_seen), '1, 2'b00, value);
    axi_read(ADDR_EVICTIONS, 32'(board.victims_seen), '1, 2'b00, value);
    axi_read(ADDR_CORRECTED, 32'(board.model_corrected), '1, 2'b00, value);
    axi_read(ADDR_UNCORRECTED, 32'(board.model_uncorrected), '1, 2'b00, value);
    dropped = board.records_raised - board.records_received - board.records_lost;
    axi_read(ADDR_RAS_DROPPED, 32'(dropped), '1, 2'b00, value);
    status = '0;
    status[0] = 1;
    status[2] = board.poison_any();
    status[14] = board.inject_armed;
    axi_read(ADDR_STATUS, status, 32'h0000_7f07, 2'b00, value);
    for (int w = 0; w < 8; w++) begin
      axi_read(12'(ADDR_POISON_BASE + 4 * w), board.poison_word(w), '1, 2'b00, value);
    end
    axi_read(ADDR_CREDIT_LIMIT, board.credit_limit, '1, 2'b00, value);
    axi_read(ADDR_CTRL, {30'd0, board.ctrl_corrected_report_enable, board.ctrl_event_enable}, 32'h3, 2'b00, value);
    note($sformatf("%s: registers checked, %0d lookups, %0d replays", where, board.model_lookups, replays));
    board.expected_records.delete();
  endtask

  // every record raised either arrives or is counted as dropped
  task automatic wait_records(string where);
    int waited;
    waited = 0;
    while (board.expected_records.size() > 0 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    board.check_early_records(where);
    foreach (board.expected_records[i]) begin
      if (!board.expected_records[i].may_drop && ras_ready_percent == 100) begin
        fail($sformatf("%s: RAS record %h (kind %0d) never arrived", where, board.expected_records[i].data, board.expected_records[i].data[3:0]));
      end
    end
  endtask

  // pools of lines
  // Every tag bit, the slice bits PA[10:6] included, takes random values, so that
  // the tag compare and the check bits see all of them. The multiplier is odd, so
  // the lines of one set stay distinct.
  localparam logic [32:0] TAG_SPREAD = 33'h1_6a09_e667;
  logic [32:0] tag_salt[SETS];
  logic [4:0] slice_salt[SETS];

  function automatic logic [45:0] pool_line(int set, int index);
    logic [45:0] line;
    line[45:13] = (33'(index + 1) * TAG_SPREAD) ^ tag_salt[set];
    line[12:5] = 8'(set);
    line[4:0] = 5'(7 * index + set) ^ slice_salt[set];
    return line;
  endfunction

  // the same set with every tag bit inverted
  function automatic logic [45:0] complement_line(logic [45:0] line);
    return {~line[45:13], line[12:5], ~line[4:0]};
  endfunction

  // a hit that neither writes nor snoops: READ_SHARED by an agent already present
  function automatic bit pick_no_update(logic [45:0] line, output logic [3:0] opcode, output int agent);
    logic [1:0] state;
    logic [15:0] presence;
    int members[$];
    if (board.is_busy(line) || !board.line_current(line)) begin
      return 0;
    end
    if (!board.present(line, state, presence)) begin
      return 0;
    end
    for (int a = 0; a < AGENTS; a++) begin
      if (presence[a] && board.agent_state(a, line) != 0) begin
        members.push_back(a);
      end
    end
    if (members.size() == 0) begin
      return 0;
    end
    opcode = OP_READ_SHARED;
    agent = members[$urandom_range(members.size() - 1)];
    return 1;
  endfunction

  // READ_UNIQUE to a line that one other agent holds: one snoop and one write
  function automatic bit pick_update(logic [45:0] line, output logic [3:0] opcode, output int agent);
    logic [1:0] state;
    logic [15:0] presence;
    if (board.is_busy(line) || !board.line_current(line)) begin
      return 0;
    end
    if (!board.present(line, state, presence) || popcount16(presence) != 1) begin
      return 0;
    end
    opcode = OP_READ_UNIQUE;
    do begin
      agent = int'($urandom_range(15));
    end while (presence[agent]);
    return 1;
  endfunction

  // workload: a stream without directory writes, then a stream of writes, at the stated round trips
  task automatic test_workload();
    logic [45:0] lines[$];
    int sent;
    longint accepted_before;
    int lookup_rate;
    int update_rate;
    int stream_length;
    int peak_entries;

    round_trip_min = 16;
    round_trip_max = 16;
    grant_delay_min = 1;
    grant_delay_max = 3;
    start_up();

    // two lines in every set, each held by one agent
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < 2; i++) begin
        lines.push_back(pool_line(s, i));
        send((i == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, int'($urandom_range(15)), lines[$]);
      end
    end
    drain("workload fill");

    // hits by present agents, one per cycle
    stream_length = 2000;
    sent = 0;
    accepted_before = board.requests_accepted;
    while (sent < stream_length) begin
      if (request_queue.size() < 4) begin
        logic [3:0] opcode;
        int agent;
        logic [45:0] line;
        line = lines[$urandom_range(lines.size() - 1)];
        if (pick_no_update(line, opcode, agent)) begin
          request_queue.push_back(board.build(opcode, 4'(agent), line));
          sent++;
        end
      end else begin
        @(negedge clk_core);
        peak_entries = (board.by_tag.num() + board.awaiting_ack.num() > peak_entries) ? board.by_tag.num() + board.awaiting_ack.num() : peak_entries;
      end
    end
    wait_sent();
    wait_cycles(2);
    lookup_rate = rate(accepted_before, stream_length);
    drain("no-update stream");

    // READ_UNIQUE to lines of one holder, one per two cycles
    sent = 0;
    accepted_before = board.requests_accepted;
    stream_length = 1000;
    while (sent < stream_length) begin
      if (request_queue.size() < 4) begin
        logic [3:0] opcode;
        int agent;
        logic [45:0] line;
        line = lines[$urandom_range(lines.size() - 1)];
        if (pick_update(line, opcode, agent)) begin
          request_queue.push_back(board.build(opcode, 4'(agent), line));
          sent++;
        end
      end else begin
        @(negedge clk_core);
        peak_entries = (board.by_tag.num() + board.awaiting_ack.num() > peak_entries) ? board.by_tag.num() + board.awaiting_ack.num() : peak_entries;
      end
    end
    wait_sent();
    wait_cycles(2);
    update_rate = rate(accepted_before, stream_length);
    drain("update stream");
    check_registers("workload");

    $display("FIGURE lookup_per_kcycle %0d", lookup_rate);
    $display("FIGURE update_per_kcycle %0d", update_rate);
    $display("FIGURE snoop_round_trip_cycles %0d", round_trip_max);
    $display("FIGURE grant_round_trip_cycles %0d", grant_delay_max + 3);
    $display("FIGURE peak_requests_in_flight %0d", peak_entries);
  endtask

  function automatic int rate(longint first_index, int count);
    longint span;
    span = board.accept_log[first_index + count - 1] - board.accept_log[first_index];
    if (span <= 0) begin
      fail("throughput window is empty");
      return 0;
    end
    return int'((longint'(count - 1) * 1000) / span);
  endfunction

  // latency without contention
  task automatic test_latency();
    round_trip_min = 6;
    round_trip_max = 6;
    credit_delay_max = 0;
    grant_delay_min = 1;
    grant_delay_max = 1;
    cpl_ready_percent = 100;
    start_up();
    board.measure_latency = 1;

    for (int round = 0; round < 16; round++) begin
      logic [45:0] line;
      int port;
      int sharers;
      int requester;
      line = pool_line(round, 7);
      port = round % 4;
      sharers = 1 + (round / 4) % 4;
      requester = ((port + 1) % 4) * 4;

      // sharers on one port, then an invalidating request in each phase
      for (int k = 0; k < sharers; k++) begin
        send(OP_READ_SHARED, port * 4 + k, line);
        wait_idle("latency setup", 2000);
      end
      wait_cycles(round % 2);
      send(OP_READ_UNIQUE, requester, line);
      wait_idle("latency", 2000);

      // an owned line downgraded, and a read-once
      send(OP_READ_SHARED, port * 4 + (round % 4), line);
      wait_idle("latency", 2000);
      wait_cycles(1 + round % 2);
      send(OP_READ_ONCE, requester + 1, line);
      wait_idle("latency", 2000);
      send(OP_READ_UNIQUE, port * 4 + 3, line);
      wait_idle("latency", 2000);
      wait_cycles(round % 3);
      send(OP_READ_ONCE, requester + 2, line);
      wait_idle("latency", 2000);
    end
    drain("latency");
    check_registers("latency");
    if (!board.phase_seen[0] || !board.phase_seen[1]) begin
      fail("the latency run did not accept snooping requests in both clk_div2 phases");
    end
    $display("FIGURE snoop_latency_cycles %0d", board.worst_snoop_latency);
    $display("FIGURE completion_latency_cycles %0d", board.worst_completion_latency);
  endtask

  // mixed random traffic
  function automatic logic [3:0] random_opcode(logic [45:0] line);
    int pick;
    pick = int'($urandom_range(99));
    if (pick < 30) return OP_READ_SHARED;
    if (pick < 48) return OP_READ_UNIQUE;
    if (pick < 55) return OP_CLEAN_UNIQUE;
    if (pick < 70) return OP_READ_ONCE;
    if (pick < 98) begin
      for (int a = 0; a < AGENTS; a++) begin
        if (board.agent_state(a, line) != 0 && chance(50)) begin
          return OP_EVICT;
        end
      end
      return OP_EVICT;
    end
    return 4'(5 + $urandom_range(10));
  endfunction

  function automatic int random_agent(logic [3:0] opcode, logic [45:0] line);
    if (opcode == OP_EVICT && chance(80)) begin
      for (int tries = 0; tries < 16; tries++) begin
        int agent;
        agent = int'($urandom_range(15));
        if (board.agent_state(agent, line) != 0) begin
          return agent;
        end
      end
    end
    return int'($urandom_range(15));
  endfunction

  task automatic random_traffic(logic [45:0] lines[$], int count, int phase_length);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (request_queue.size() < 3) begin
        logic [45:0] line;
        logic [3:0] opcode;
        int agent;
        line = lines[$urandom_range(lines.size() - 1)];
        if (!board.is_busy(line)) begin
          opcode = random_opcode(line);
          agent = random_agent(opcode, line);
          request_queue.push_back(board.build(opcode, 4'(agent), line));
          sent++;
          if (phase_length > 0 && sent % phase_length == 0) begin
            randomize_knobs();
          end
        end else begin
          @(negedge clk_core);
        end
      end else begin
        @(negedge clk_core);
      end
    end
  endtask

  function automatic void randomize_knobs();
    cpl_ready_percent = random_range(30, 100);
    request_gap_percent = random_range(0, 50);
    round_trip_min = random_range(2, 20);
    round_trip_max = round_trip_min + random_range(0, 30);
    credit_delay_max = random_range(0, 12);
    grant_delay_min = random_range(1, 4);
    grant_delay_max = grant_delay_min + random_range(0, 12);
    ras_ready_percent = random_range(40, 100);
  endfunction

  task automatic test_random();
    logic [45:0] lines[$];
    start_up();
    write_ctrl(1, 1);

    // twelve lines in each of a few sets, so that sets overflow and evict
    for (int s = 0; s < 12; s++) begin
      for (int i = 0; i < 12; i++) begin
        lines.push_back(pool_line(s * 21 % SETS, i));
      end
    end
    for (int s = 0; s < 40; s++) begin
      lines.push_back(pool_line(100 + s, 0));
    end
    for (int round = 0; round < 4; round++) begin
      randomize_knobs();
      random_traffic(lines, 500, 100);
      drain($sformatf("random round %0d", round));
      ras_ready_percent = 100;
      check_registers($sformatf("random round %0d", round));
    end
  endtask

  // review findings on one hot set
  // one request at a time, so that the model knows the way of every line
  task automatic fill_set_serial(int set, int count, int first_agent);
    for (int i = 0; i < count; i++) begin
      send(OP_READ_SHARED, (first_agent + i) % AGENTS, pool_line(set, i));
      wait_idle("fill set", 2000);
    end
  endtask

  task automatic fill_set(int set, int count, int first_agent);
    for (int i = 0; i < count; i++) begin
      send(OP_READ_SHARED, (first_agent + i) % AGENTS, pool_line(set, i));
    end
    wait_idle("fill set", 4000);
  endtask

  // one line per way, in way order when the set is empty, with agents[i] sharing way i
  task automatic fill_set_owned(int set, int first_index, int agents[WAYS], bit serial);
    for (int i = 0; i < WAYS; i++) begin
      send(OP_READ_SHARED, agents[i], pool_line(set, first_index + i));
      if (serial) begin
        wait_requests("fill set", 2000);
      end
    end
    wait_requests("fill set", 4000);
  endtask

  // every request completed and acknowledged, while victims may still wait for responses
  task automatic wait_requests(string where, int limit);
    int waited;
    waited = 0;
    while (!(request_queue.size() == 0 && board.idle())) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: requests did not finish in %0d cycles (%0d open, %0d unacknowledged)", where, limit, board.by_tag.num(), board.awaiting_ack.num()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic send_tagged(logic [3:0] opcode, int agent, logic [45:0] line, output logic [7:0] tag);
    int queued;
    queued = request_queue.size();
    send(opcode, agent, line);
    tag = (request_queue.size() > queued) ? request_tag(request_queue[$]) : 8'h00;
  endtask

  function automatic bit tag_completed(logic [7:0] tag);
    for (int i = board.accepted_list.size() - 1; i >= 0; i--) begin
      if (board.accepted_list[i].tag == tag) begin
        return board.accepted_list[i].completed;
      end
    end
    return 0;
  endfunction

  task automatic wait_victim(int set, string where, output logic [45:0] line, output int entry);
    int waited;
    waited = 0;
    line = '0;
    entry = -1;
    while (entry < 0) begin
      foreach (board.sets[set].victims[i]) begin
        if (board.sets[set].victims[i].observed && !board.sets[set].victims[i].closed) begin
          line = board.sets[set].victims[i].line;
          entry = board.sets[set].victims[i].entry;
        end
      end
      if (entry < 0) begin
        @(negedge clk_core);
        waited++;
        if (waited > 300) begin
          fail($sformatf("%s: a miss into the full set %0d sent no back-invalidation", where, set));
          return;
        end
      end
    end
  endtask

  task automatic test_hotset();
    logic [31:0] value;
    logic [31:0] stalls;
    logic [45:0] victim_line;
    int tracker_size;
    start_up();
    round_trip_min = 8;
    round_trip_max = 8;

    // held ways are never victims: a slow snoop keeps one entry live while hits steer the PLRU at it
    fill_set(10, 8, 0);
    victim_line = pool_line(10, 0);
    response_hold[0] = 1;
    send(OP_READ_UNIQUE, 5, victim_line);
    wait_cycles(40);
    for (int i = 1; i < 8; i++) begin
      send(OP_READ_SHARED, i, pool_line(10, i));
      wait_cycles(20);
    end
    send(OP_READ_SHARED, 9, pool_line(10, 8));
    wait_cycles(60);
    response_hold[0] = 0;
    wait_idle("hot set, slow snoop", 4000);
    send(OP_READ_UNIQUE, 12, victim_line);
    drain("hot set, slow snoop");

    // the same with completions held: every way is held and the miss is replayed
    fill_set(11, 8, 4);
    cpl_hold = 1;
    send(OP_READ_UNIQUE, 1, pool_line(11, 0));
    for (int i = 1; i < 8; i++) begin
      send(OP_READ_SHARED, 8 + i, pool_line(11, i));
    end
    send(OP_READ_UNIQUE, 2, pool_line(11, 8));
    send(OP_READ_UNIQUE, 3, pool_line(11, 9));
    wait_cycles(200);
    cpl_hold = 0;
    wait_idle("hot set, held completions", 4000);
    send(OP_READ_UNIQUE, 6, pool_line(11, 0));
    drain("hot set, held completions");
    axi_read_raw(ADDR_REPLAYS, value);
    if (value == 0) begin
      fail("REPLAYS stayed 0 after a miss into a set whose eight ways were held");
    end

    // full tracker with completion back-pressure
    cpl_hold = 1;
    for (int i = 0; i < 64; i++) begin
      send(OP_READ_SHARED, i % 16, pool_line(40 + i, 3));
    end
    wait_cycles(300);
    tracker_size = board.by_tag.num();
    cpl_ready_percent = 20;
    cpl_hold = 0;
    wait_sent();
    cpl_ready_percent = 100;
    drain("full tracker");

    // misses into full sets while the tracker is nearly full
    for (int s = 0; s < 4; s++) begin
      fill_set(60 + s, 8, s);
    end
    cpl_hold = 1;
    for (int i = 0; i < 20; i++) begin
      send(OP_READ_SHARED, (i + 3) % 16, pool_line(120 + i, 3));
    end
    for (int i = 0; i < 16; i++) begin
      send(OP_READ_UNIQUE, i, pool_line(60 + i % 4, 8 + i / 4));
    end
    wait_cycles(300);
    cpl_ready_percent = 30;
    cpl_hold = 0;
    wait_sent();
    cpl_ready_percent = 100;
    drain("misses into full sets");

    // back-to-back eviction and request for the victim
    for (int gap = 0; gap < 4; gap++) begin
      int set;
      set = 80 + gap;
      fill_set(set, 8, gap);
      for (int i = 1; i < 8; i++) begin
        send(OP_READ_SHARED, 15, pool_line(set, i));
      end
      wait_idle("eviction race setup", 4000);
      send(OP_READ_UNIQUE, 14, pool_line(set, 8));
      wait_cycles(gap);
      send(OP_READ_UNIQUE, 13, pool_line(set, 0));
      drain("eviction race");
    end
    // a request for a victim whose back-invalidations are unanswered stalls at intake
    fill_set(85, 8, 0);
    for (int a = 0; a < 8; a++) begin
      response_hold[a] = 1;
    end
    send(OP_READ_UNIQUE, 14, pool_line(85, 8));
    wait_cycles(30);
    victim_line = '0;
    foreach (board.sets[85].victims[i]) begin
      if (board.sets[85].victims[i].observed) begin
        victim_line = board.sets[85].victims[i].line;
      end
    end
    if (victim_line == '0) begin
      fail("a miss into a full set sent no back-invalidation");
    end else begin
      send(OP_READ_SHARED, 13, victim_line);
      wait_cycles(40);
      axi_read_raw(ADDR_STALLS, stalls);
      if (stalls == 0) begin
        fail("STALLS stayed 0 while a request waited on a victim entry of its line");
      end
      foreach (board.accepted_list[i]) begin
        if (board.accepted_list[i].line == victim_line && board.accepted_list[i].agent == 13 && board.accepted_list[i].completed) begin
          fail("a request for a victim line completed before the back-invalidations were answered");
        end
      end
    end
    drain("stall on a victim");

    // a back-invalidation never overtakes a grant: E's grant to agent 3 is still travelling
    // when the replayed miss R re-enters, so E's way stays excluded until its acknowledgement
    for (int round = 0; round < 2; round++) begin
      int set;
      set = 100 + round;
      fill_set(set, 8, 4);
      ack_hold = 1;
      grant_hold[3] = 1;
      send(OP_READ_UNIQUE, 3, pool_line(set, round * 7));
      for (int i = 0; i < 8; i++) begin
        if (i != round * 7) begin
          send(OP_READ_SHARED, 8 + i, pool_line(set, i));
        end
      end
      wait_sent();
      wait_cycles(30);
      send(OP_READ_UNIQUE, 14, pool_line(set, 8));
      wait_cycles(40);
      ack_hold = 0;
      wait_cycles(120);
      grant_hold[3] = 0;
      wait_idle("grant race", 4000);
      send(OP_READ_UNIQUE, 5, pool_line(set, round * 7));
      drain("grant race");
    end

    // a miss one to three cycles behind a hit, with the other seven ways held: the hit's way
    // is excluded while it is still in the pipeline, so the miss is replayed
    for (int gap = 0; gap < 3; gap++) begin
      int set;
      set = 112 + gap;
      fill_set(set, 8, 2);
      ack_hold = 1;
      for (int i = 1; i < 8; i++) begin
        send(OP_READ_SHARED, 8 + i, pool_line(set, i));
      end
      wait_sent();
      wait_cycles(30);
      send(OP_READ_ONCE, 1, pool_line(set, 0));
      wait_sent();
      wait_cycles(gap);
      send(OP_READ_UNIQUE, 5, pool_line(set, 8));
      wait_cycles(60);
      ack_hold = 0;
      drain("miss behind a hit");
    end

    // pseudo-LRU order, one lookup at a time, so that the model names every victim
    fill_set(110, 8, 0);
    for (int round = 0; round < 24; round++) begin
      logic [45:0] resident[$];
      logic [1:0] state;
      logic [15:0] presence;
      for (int i = 0; i < 8 + round; i++) begin
        if (board.present(pool_line(110, i), state, presence)) begin
          resident.push_back(pool_line(110, i));
        end
      end
      resident.shuffle();
      for (int k = 0; k < round % 5; k++) begin
        send(OP_READ_ONCE, 15, resident[k]);
        wait_idle("pseudo-LRU touch", 2000);
      end
      send(OP_READ_SHARED, round % 16, pool_line(110, 8 + round));
      wait_idle("pseudo-LRU miss", 2000);
    end
    drain("pseudo-LRU order");

    // four same-set lookups with two free ways and a hit that writes nothing
    for (int round = 0; round < 4; round++) begin
      int set;
      set = 90 + round;
      fill_set(set, 6, round);
      send(OP_READ_SHARED, 1, pool_line(set, 6));
      send(OP_READ_UNIQUE, 2, pool_line(set, 7));
      if (round % 2 == 0) begin
        send(OP_READ_SHARED, (round + 2) % 16, pool_line(set, 2));
      end else begin
        send(OP_READ_ONCE, 7, pool_line(set, 3));
      end
      send(OP_READ_SHARED, 4, pool_line(set, 8));
      send(OP_READ_SHARED, 5, pool_line(set, 9));
      drain("same-set lookups");
    end

    // exact victims when the pseudo-LRU points into a subtree whose ways are all held, once per node
    // Agent 5 holds back its responses, so the read-unique hits on its lines keep their ways.
    for (int node = 0; node < WAYS - 1; node++) begin
      int set;
      int agents[WAYS];
      int touches[$];
      logic [7:0] held;
      logic [6:0] bits;
      int exact_before;
      set = 160 + node;
      case (node)
        0: begin
          held = 8'h0f;
          touches = '{4};
        end
        1: begin
          held = 8'h03;
          touches = '{2, 4};
        end
        2: begin
          held = 8'h30;
          touches = '{6, 0};
        end
        3: begin
          held = 8'h01;
          touches = '{1, 2, 4};
        end
        4: begin
          held = 8'h04;
          touches = '{3, 0, 4};
        end
        5: begin
          held = 8'h10;
          touches = '{5, 6, 0};
        end
        default: begin
          held = 8'h40;
          touches = '{7, 4, 0};
        end
      endcase
      for (int way = 0; way < WAYS; way++) begin
        agents[way] = held[way] ? 5 : 6;
      end
      fill_set_owned(set, 0, agents, 1);

      // without the held ways the pseudo-LRU would choose one of them
      bits = '0;
      for (int way = 0; way < WAYS; way++) begin
        bits = plru_touch(bits, way);
      end
      for (int way = 0; way < WAYS; way++) begin
        if (held[way]) begin
          bits = plru_touch(bits, way);
        end
      end
      foreach (touches[i]) begin
        bits = plru_touch(bits, touches[i]);
      end
      if (!held[plru_victim(bits, 8'hff)]) begin
        fail($sformatf("the pseudo-LRU case of node %0d does not point into its held ways", node));
      end

      response_hold[5] = 1;
      for (int way = 0; way < WAYS; way++) begin
        if (held[way]) begin
          send(OP_READ_UNIQUE, 7, pool_line(set, way));
        end
      end
      foreach (touches[i]) begin
        send(OP_READ_ONCE, 8, pool_line(set, touches[i]));
      end
      wait_sent();
      wait_cycles(40);
      exact_before = board.exact_victims;
      send(OP_READ_SHARED, 8, pool_line(set, WAYS));
      wait_sent();
      wait_cycles(60);
      response_hold[5] = 0;
      drain($sformatf("pseudo-LRU node %0d", node));
      if (board.exact_victims != exact_before + 1) begin
        fail($sformatf("the model could not name the victim of the pseudo-LRU case of node %0d", node));
      end
    end

    // a request for a victim line stalls, whichever entry the victim takes
    // Back-invalidations to agent 15 stay unanswered, so every step leaves one more victim
    // entry live and pushes the next victim one entry lower.
    begin
      bit met[64];
      int met_count;
      int owners[WAYS];
      met_count = 0;
      response_hold[15] = 1;
      for (int step = 0; step < 20; step++) begin
        logic [45:0] line;
        int entry;
        logic [7:0] tag;
        logic [31:0] stalls_before;
        logic [31:0] stalls_after;
        for (int way = 0; way < WAYS; way++) begin
          owners[way] = 14;
        end
        fill_set_owned(170 + step, 0, owners, 0);
        response_hold[14] = 1;
        send(OP_READ_UNIQUE, 1, pool_line(170 + step, WAYS));
        wait_victim(170 + step, "victim entries", line, entry);
        if (entry < 0) begin
          break;
        end
        axi_read_raw(ADDR_STALLS, stalls_before);
        send_tagged(OP_READ_SHARED, 2, line, tag);
        wait_cycles(40);
        axi_read_raw(ADDR_STALLS, stalls_after);
        if (stalls_after - stalls_before < 20) begin
          fail($sformatf("STALLS rose by %0d while a request waited on the victim in entry %0d", stalls_after - stalls_before, entry));
        end
        if (tag_completed(tag)) begin
          fail($sformatf("a request for the victim line in entry %0d completed before its back-invalidations were answered", entry));
        end
        response_hold[14] = 0;
        wait_requests("victim entries", 2000);
        if (!met[entry]) begin
          met[entry] = 1;
          met_count++;
        end

        for (int way = 0; way < WAYS; way++) begin
          owners[way] = 15;
        end
        fill_set_owned(190 + step, 0, owners, 0);
        send(OP_READ_UNIQUE, 1, pool_line(190 + step, WAYS));
        wait_victim(190 + step, "victim entries", line, entry);
      end
      response_hold[15] = 0;
      drain("victim entries");
      if (met_count < 16) begin
        fail($sformatf("requests met victims in only %0d tracker entries", met_count));
      end
    end

    // replays in every tracker entry
    for (int round = 0; round < 26; round++) begin
      replay_round(round % 13, (round < 13) ? 2 : 0, round);
    end

    // a retirement that lands while the lookup of its set is between D2 and S1
    begin
      int replayed_rounds;
      replayed_rounds = 0;
      for (int offset = 0; offset < 16; offset++) begin
        bit replayed;
        replay_window_round(offset, replayed);
        replayed_rounds += int'(replayed);
      end
      if (replayed_rounds < 3 || replayed_rounds > 13) begin
        fail($sformatf("%0d of 16 misses were replayed, so the retirement did not cross the lookup", replayed_rounds));
      end
    end

    check_registers("hotset");
    $display("FIGURE requests_held_in_full_tracker %0d", tracker_size);
  endtask

  // Two misses into a set whose eight ways are held are replayed and wait for a retirement
  // in their set. Entries below them are parked on unanswered snoops, and temporary
  // entries free up just before the misses arrive, so that the misses take the entries
  // that the round names. The second miss has every tag bit of the first inverted.
  localparam int REPLAY_SET = 210;
  localparam int PARK_SET = 142;
  localparam int BACKGROUND_SET = 156;
  int background_index;

  task automatic replay_round(int parked, int temporary, int round);
    int agents[WAYS];
    int set;
    int waited;
    logic [45:0] first_line;
    logic [45:0] second_line;
    logic [7:0] first_tag;
    logic [7:0] second_tag;
    logic [31:0] replays_before;
    logic [31:0] replayed;
    logic [31:0] replays_after;

    set = REPLAY_SET + round;
    for (int way = 0; way < WAYS; way++) begin
      agents[way] = (way == 0) ? 4 : 5;
    end
    fill_set_owned(set, 0, agents, 0);
    for (int i = 0; i < parked + temporary; i++) begin
      send(OP_READ_SHARED, (i < parked) ? 10 : 11, pool_line(PARK_SET + i, round));
    end
    wait_requests("replay setup", 4000);

    response_hold[4] = 1;
    response_hold[5] = 1;
    response_hold[10] = 1;
    response_hold[11] = 1;
    for (int i = 0; i < parked + temporary; i++) begin
      send(OP_READ_UNIQUE, 9, pool_line(PARK_SET + i, round));
    end
    for (int way = 0; way < WAYS; way++) begin
      send(OP_READ_UNIQUE, 6, pool_line(set, way));
    end
    wait_sent();
    wait_cycles(30);
    response_hold[11] = 0;
    wait_cycles(60);

    // the same tag bits in every round, so that each entry sees both polarities
    first_line = pool_line(REPLAY_SET, WAYS);
    first_line[12:5] = 8'(set);
    second_line = complement_line(first_line);
    axi_read_raw(ADDR_REPLAYS, replays_before);
    send_tagged(OP_READ_SHARED, 8, first_line, first_tag);
    send_tagged(OP_READ_SHARED, 7, second_line, second_tag);
    wait_sent();
    wait_cycles(30);
    axi_read_raw(ADDR_REPLAYS, replayed);
    if (replayed - replays_before != 2) begin
      fail($sformatf("round %0d: %0d replays of two misses into a set whose eight ways are held", round, replayed - replays_before));
    end

    // other sets retire request and victim entries meanwhile
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) begin
        background_index++;
        send(OP_READ_SHARED, k / 2, pool_line(BACKGROUND_SET, background_index));
      end else begin
        send(OP_READ_ONCE, 12 + k / 2, pool_line(BACKGROUND_SET, background_index - 1));
      end
      wait_cycles(12);
    end
    wait_cycles(40);
    axi_read_raw(ADDR_REPLAYS, replays_after);
    if (replays_after != replayed) begin
      fail($sformatf("round %0d: REPLAYS rose from %0d to %0d while no entry of the replayed set retired", round, replayed, replays_after));
    end

    // one retirement in the set lets both misses finish while seven ways stay held
    response_hold[4] = 0;
    waited = 0;
    while (!(tag_completed(first_tag) && tag_completed(second_tag)) && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("round %0d: a replayed miss did not complete after an entry of its set retired", round));
    end
    response_hold[5] = 0;
    response_hold[10] = 0;
    wait_requests("replay round", 4000);

    // the replayed lines as the lookups left them
    send(OP_READ_UNIQUE, 12, first_line);
    send(OP_READ_UNIQUE, 13, second_line);
    drain($sformatf("replay round %0d", round));
  endtask

  // The miss is accepted one cycle later in each round, while the entry that holds the
  // only releasable way retires at a fixed time, so the retirement lands before, inside
  // and after the miss's D2 to S1 window.
  localparam int WINDOW_SET = 236;

  task automatic replay_window_round(int offset, output bit replayed);
    int agents[WAYS];
    int set;
    int waited;
    int saved_grant_min;
    int saved_grant_max;
    int saved_ack_max;
    logic [7:0] tag;
    logic [31:0] replays_before;
    logic [31:0] replays_after;

    set = WINDOW_SET + offset;
    for (int way = 0; way < WAYS; way++) begin
      agents[way] = (way == 0) ? 4 : 5;
    end
    fill_set_owned(set, 0, agents, 0);
    response_hold[4] = 1;
    response_hold[5] = 1;
    for (int way = 0; way < WAYS; way++) begin
      send(OP_READ_UNIQUE, 6, pool_line(set, way));
    end
    wait_sent();
    wait_cycles(30);
    axi_read_raw(ADDR_REPLAYS, replays_before);

    // fixed grant and acknowledgement delays fix the retirement time
    saved_grant_min = grant_delay_min;
    saved_grant_max = grant_delay_max;
    saved_ack_max = ack_delay_max;
    grant_delay_min = 2;
    grant_delay_max = 2;
    ack_delay_max = 0;
    @(posedge clk_core);
    response_hold[4] = 0;
    wait_cycles(offset);
    send_tagged(OP_READ_SHARED, 8, pool_line(set, WAYS), tag);
    waited = 0;
    while (!tag_completed(tag) && waited < 150) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 150) begin
      fail($sformatf("offset %0d: the miss did not complete after an entry of its set retired", offset));
    end
    grant_delay_min = saved_grant_min;
    grant_delay_max = saved_grant_max;
    ack_delay_max = saved_ack_max;
    axi_read_raw(ADDR_REPLAYS, replays_after);
    if (replays_after - replays_before > 1) begin
      fail($sformatf("offset %0d: the miss was replayed %0d times after one retirement", offset, replays_after - replays_before));
    end
    replayed = replays_after != replays_before;
    response_hold[5] = 0;
    wait_requests("replay window", 4000);
    send(OP_READ_UNIQUE, 12, pool_line(set, WAYS));
    drain($sformatf("replay window %0d", offset));
  endtask

  // credits withheld on one port while the others flow
  task automatic test_credits();
    logic [45:0] lines[$];
    start_up();
    round_trip_min = 4;
    round_trip_max = 12;
    for (int s = 0; s < 32; s++) begin
      for (int i = 0; i < 4; i++) begin
        lines.push_back(pool_line(150 + s, i));
      end
    end
    random_traffic(lines, 200, 0);

    // each port in turn, long enough that its snoop queue holds nearly every live entry
    for (int port = 0; port < PORTS; port++) begin
      credit_withhold[port] = 1;
      random_traffic(lines, 250, 0);
      wait_cycles(200);
      credit_withhold[port] = 0;
      drain($sformatf("credits withheld on port %0d", port));
    end

    // a snoop queue as deep as the tracker allows, on each port in turn
    // The first batch uses up the credits that the lanes still hold, and the second waits.
    for (int port = 0; port < PORTS; port++) begin
      int requester;
      requester = 4 * ((port + 1) % PORTS);
      for (int i = 0; i < 44; i++) begin
        send(OP_READ_SHARED, 4 * port + i % 4, pool_line(i % 22, port + PORTS * (i / 22)));
        if (i % 3 == 0) begin
          send(OP_READ_SHARED, 4 * port + (i + 1) % 4, pool_line(i % 22, port + PORTS * (i / 22)));
        end
      end
      wait_idle("deep queue setup", 4000);
      credit_withhold[port] = 1;
      for (int i = 0; i < 44; i++) begin
        send(OP_READ_UNIQUE, requester, pool_line(i % 22, port + PORTS * (i / 22)));
      end
      wait_cycles(150);
      if (board.by_tag.num() < 20) begin
        fail($sformatf("only %0d requests waited for snoops on port %0d", board.by_tag.num(), port));
      end
      credit_withhold[port] = 0;
      drain($sformatf("deep queue on port %0d", port));
    end

    // every tracker entry collects responses on every port and lane while one agent of each
    // port answers last, first as request entries and then as victim entries
    round_trip_min = 4;
    round_trip_max = 40;
    for (int batch = 0; batch < 4; batch++) begin
      int requester;
      requester = 4 * batch + (batch + 1) % 4;
      for (int agent = 0; agent < AGENTS; agent++) begin
        for (int i = 0; i < 22; i++) begin
          if (agent != requester) begin
            send(OP_READ_SHARED, agent, pool_line(100 + i, batch));
          end
        end
      end
      for (int agent = 0; agent < AGENTS; agent++) begin
        for (int i = 0; i < WAYS; i++) begin
          send(OP_READ_SHARED, agent, pool_line(122 + batch, i));
        end
      end
      wait_idle("broad sharers setup", 8000);
      for (int port = 0; port < PORTS; port++) begin
        response_hold[4 * port + batch] = 1;
      end
      for (int i = 0; i < 22; i++) begin
        send(OP_READ_UNIQUE, requester, pool_line(100 + i, batch));
      end
      wait_sent();
      wait_cycles(150);
      for (int port = 0; port < PORTS; port++) begin
        response_hold[4 * port + batch] = 0;
      end
      wait_requests("broad sharers", 4000);
      for (int port = 0; port < PORTS; port++) begin
        response_hold[4 * port + batch] = 1;
      end
      send(OP_READ_SHARED, requester, pool_line(122 + batch, WAYS));
      send(OP_READ_SHARED, requester, pool_line(122 + batch, WAYS + 1));
      wait_sent();
      wait_cycles(150);
      drain($sformatf("broad sharers %0d", batch));
    end
    round_trip_min = 4;
    round_trip_max = 12;

    // four sharers on the withheld port
    for (int k = 0; k < 4; k++) begin
      send(OP_READ_SHARED, 8 + k, lines[0]);
    end
    wait_idle("credits setup", 2000);
    credit_withhold[2] = 1;
    send(OP_READ_UNIQUE, 0, lines[0]);
    random_traffic(lines, 100, 0);
    wait_cycles(100);
    drain("credits, four sharers");

    // a credit above the lane's limit is dropped and reported
    for (int p = 0; p < PORTS; p++) begin
      credit_extra[p][p % 2] = 1;
      wait_cycles(12);
    end
    wait_cycles(40);
    drain("credit overflow");

    // responses for a free entry and of the reserved kind are dropped and reported
    queue_stray_response(0, 1, 3, RSP_INVALID);
    wait_cycles(8);
    queue_stray_response(3, 2, 7, 2'd3);
    wait_cycles(20);
    drain("stray responses");
    random_traffic(lines, 100, 0);
    drain("credits after overflow");
    check_registers("credits");
  endtask

  // error injection, poison and its clearing
  task automatic inject(int bit_index, bit double_flip);
    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(bit_index), double_flip, 1'b1}, 4'hf, 2'b00);
    board.inject_armed = 1;
    board.inject_double = double_flip;
    board.inject_bit = bit_index;
    board.inject_arm_cycle = cycle;
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int set;
    start_up();
    write_ctrl(1, 1);

    // single flips in every way, at every check bit and at random data bits, corrected and reported
    for (int way = 0; way < WAYS; way++) begin
      int extra_agent;
      set = 200 + way;
      fill_set_serial(set, WAYS, way);
      extra_agent = (2 * way + 1) % AGENTS;
      for (int k = 0; k < 12; k++) begin
        int position;
        position = (k < 8) ? 56 + k : int'($urandom_range(55));
        if (way == 3 && k == 8) begin
          write_ctrl(1, 0);
        end
        inject(position, 0);
        axi_read(ADDR_STATUS, 32'h0000_4001, 32'h0000_4001, 2'b00, value);
        // line i sits in way i; adding and dropping a second sharer writes it each time
        send((k % 2 == 0) ? OP_READ_SHARED : OP_EVICT, extra_agent, pool_line(set, way));
        wait_idle("single error write", 2000);
        send(OP_READ_ONCE, 14, pool_line(set, (way + 1) % WAYS));
        wait_idle("single error read", 2000);
      end
      write_ctrl(1, 1);
    end
    drain("single errors");
    check_registers("single errors");

    // two flips in every way, one of them across the data and check bits and one across bits 63 and 0
    for (int way = 0; way < WAYS; way++) begin
      int position;
      set = 208 + way;
      fill_set_serial(set, way + 1, way);
      position = (way == 0) ? 63 : ((way == 1) ? 55 : int'($urandom_range(63)));
      inject(position, 1);
      send(OP_READ_SHARED, 15, pool_line(set, way));
      wait_idle("double error write", 2000);
      send(OP_READ_ONCE, 14, pool_line(set, 0));
      wait_idle("double error read", 2000);
      board.flush_set(set);
      axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
      board.clear_poison(set);
      send(OP_READ_UNIQUE, 13, pool_line(set, way));
      drain("double error cleared");
    end
    check_registers("double errors");

    // two flips poison the set until software clears it
    set = 220;
    fill_set_serial(set, 4, 0);
    inject(62, 1);
    send(OP_READ_SHARED, 12, pool_line(set, 1));
    wait_idle("double error write", 2000);
    send(OP_READ_ONCE, 3, pool_line(set, 0));
    wait_idle("double error read", 2000);
    send(OP_READ_UNIQUE, 4, pool_line(set, 2));
    send(OP_READ_SHARED, 5, pool_line(set, 9));
    send(OP_EVICT, 0, pool_line(set, 0));
    wait_idle("poisoned set", 2000);
    check_registers("poisoned");

    // flush the set from the agents, clear the flag, then use the set again
    board.flush_set(set);
    axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
    board.clear_poison(set);
    axi_read(ADDR_POISON_CLEAR, 32'h0, '1, 2'b00, value);
    for (int i = 0; i < 10; i++) begin
      send(OP_READ_UNIQUE, i, pool_line(set, i));
    end
    drain("poison cleared");
    check_registers("poison cleared");

    // two clears back to back: each write response comes after its own clear
    for (int k = 0; k < 2; k++) begin
      fill_set_serial(230 + k, 3, k);
      inject(40 + k, 1);
      send(OP_READ_SHARED, 9, pool_line(230 + k, 0));
      wait_idle("double error write", 2000);
      send(OP_READ_ONCE, 3, pool_line(230 + k, 1));
      wait_idle("double error read", 2000);
    end
    for (int k = 0; k < 2; k++) begin
      board.flush_set(230 + k);
      axi_write(ADDR_POISON_CLEAR, 32'(230 + k), 4'hf, 2'b00);
      board.clear_poison(230 + k);
      send(OP_READ_UNIQUE, 6, pool_line(230 + k, 5));
    end
    drain("back-to-back clears");

    // a double flip found in the first request after the clear
    inject(17, 1);
    send(OP_READ_SHARED, 1, pool_line(set, 3));
    wait_idle("second poison", 2000);
    send(OP_READ_SHARED, 2, pool_line(set, 4));
    drain("second poison");
    board.flush_set(set);
    axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
    board.clear_poison(set);
    send(OP_READ_SHARED, 2, pool_line(set, 4));
    drain("second clear");
    check_registers("errors");
  endtask

  // resets
  task automatic traffic_in_background(logic [45:0] lines[$], int count);
    fork
      random_traffic(lines, count, 0);
    join_none
  endtask

  function automatic void queue_first_accesses();
    sf_axi_command command;
    command = new();
    command.write = 0;
    command.address = ADDR_ID;
    command.expected = ID_VALUE;
    command.compare_mask = '1;
    command.expected_response = 2'b00;
    command.check = 1;
    axi_queue.push_back(command);
  endfunction

  // assert the given resets in mid-traffic at an offset to the clk_div4 phase
  task automatic reset_in_traffic(bit core, bit div2, bit div4, int length, int offset, logic [45:0] lines[$]);
    // snoops wait in the tracker for a port without credits when the reset comes
    credit_withhold[offset % PORTS] = core;
    random_traffic(lines, 60, 0);
    do begin
      @(negedge clk_core);
    end while (!div4_tick);
    wait_cycles(offset);
    if (div2 && !core) begin
      link_fatal = 1;
      fatal_cycle = cycle;
      board.at(cycle + 1);
      board.expect_record(ras_record(RAS_LINK_FATAL, 0, 0, 8'h00, 8'h00));
      board.ctrl_event_enable = 0;
      board.ctrl_corrected_report_enable = 1;
      board.credit_limit = CREDIT_LIMIT_RESET;
    end
    set_resets(!core, !div2, !div4);
    note($sformatf("resets core %0d div2 %0d div4 %0d sampled low from edge %0d", core, div2, div4, cycle + 1));

    // the agents still take what the slice sent up to edge S, so the model is cleared there
    if (core) begin
      @(posedge clk_core);
      bench_core_reset();
      @(negedge clk_core);
      length--;
    end
    wait_cycles(length);
    queue_first_accesses();
    set_resets(1, 1, 1);
  endtask

  task automatic check_first_accept(longint accepted_before, string where);
    if (board.requests_accepted <= accepted_before) begin
      fail($sformatf("%s: the request waiting from the release was not taken", where));
    end else if (board.accept_log[accepted_before] != release_edge + SWEEP_CYCLES + 2) begin
      fail($sformatf("%s: the request waiting from the release was taken at R+%0d, not R+%0d", where, board.accept_log[accepted_before] - release_edge, SWEEP_CYCLES + 2));
    end
  endtask

  task automatic test_reset_core();
    logic [45:0] lines[$];
    longint accepted_before;
    start_up();
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        lines.push_back(pool_line(s * 7, i));
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      write_ctrl(1, 1);
      reset_in_traffic(1, 0, 0, CORE_RESET_MIN, offset, lines);
      // a request waits from the first cycle after the release
      accepted_before = board.requests_accepted;
      send(OP_READ_SHARED, offset, lines[offset]);
      write_ctrl_after_reset();
      wait_cycles(SWEEP_CYCLES);
      wait_ready(200);
      wait_cycles(4);
      check_first_accept(accepted_before, $sformatf("core reset %0d", offset));
      random_traffic(lines, 80, 0);
      drain($sformatf("core reset %0d", offset));
      check_registers($sformatf("core reset %0d", offset));
    end
  endtask

  task automatic write_ctrl_after_reset();
    // the CTRL write lands during the sweep, so the end of the sweep is reported
    board.ctrl_event_enable = 0;
    board.ctrl_corrected_report_enable = 1;
    write_ctrl(1, 1);
    board.at(cycle);
    board.expect_record(ras_record(RAS_INIT_DONE, 0, 0, 8'h00, 8'h00));
  endtask

  task automatic test_reset_div2();
    logic [45:0] lines[$];
    start_up();
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        lines.push_back(pool_line(s * 5, i));
      end
    end
    for (int offset = 0; offset < 2; offset++) begin
      round_trip_min = 30;
      round_trip_max = 60;
      reset_in_traffic(0, 1, 0, DIV2_RESET_MIN + offset, offset, lines);
      wait_cycles(40);
      queue_stray_response(1 + offset, 2, 5 + offset, RSP_INVALID);
      wait_cycles(260);
      check_fatal_drained();
      // the core stays closed until its own reset
      set_resets(0, 0, 0);
      @(posedge clk_core);
      bench_core_reset();
      wait_cycles(CORE_RESET_MIN);
      set_resets(1, 1, 1);
      round_trip_min = 4;
      round_trip_max = 20;
      wait_cycles(SWEEP_CYCLES);
      wait_ready(200);
      random_traffic(lines, 80, 0);
      drain($sformatf("port reset %0d", offset));
      check_registers($sformatf("port reset %0d", offset));
    end
  endtask

  function automatic void queue_stray_response(int port, int agent, int entry, logic [1:0] kind);
    sf_stray stray;
    stray = new();
    stray.port = port;
    stray.agent = agent;
    stray.entry = entry;
    stray.kind = kind;
    stray_responses.push_back(stray);
  endfunction

  task automatic check_fatal_drained();
    logic [31:0] value;
    if (board.by_tag.num() != 0) begin
      fail($sformatf("%0d requests were not completed after the link failure", board.by_tag.num()));
    end
    axi_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, 2'b00, value);
    if (ha_req_ready) begin
      fail("ha_req_ready high after the link failure");
    end
  endtask

  task automatic test_reset_div4();
    logic [45:0] lines[$];
    start_up();
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        lines.push_back(pool_line(s * 9, i));
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      // minimum length in mid-traffic
      reset_in_traffic(0, 0, 1, DIV4_RESET_MIN, offset, lines);
      drain($sformatf("RAS reset %0d", offset));

      // records raised well inside the reset window are dropped and counted
      reset_div4_with_records(offset);
      random_traffic(lines, 40, 0);
      drain($sformatf("RAS reset %0d", offset));

      // a full RAS queue loses its eight records, the core queue keeps its four
      if (offset % 2 == 0) begin
        reset_div4_with_full_queues();
      end
      random_traffic(lines, 80, 0);
      drain($sformatf("RAS reset %0d", offset));
      check_registers($sformatf("RAS reset %0d", offset));
    end
  endtask

  task automatic reset_div4_with_full_queues();
    ras_ready_percent = 0;
    wait_cycles(8);
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_core);
      stray_acks.push_back(STRAY_LOST | k);
      wait_cycles(8);
    end
    for (int k = 8; k < 13; k++) begin
      @(posedge clk_core);
      stray_acks.push_back(((k == 12) ? STRAY_DROPPED : 0) | k);
      @(negedge clk_core);
    end
    wait_cycles(8);
    rst_div4_n = 0;
    wait_cycles(DIV4_RESET_MIN);
    rst_div4_n = 1;
    ras_ready_percent = 100;
    wait_cycles(60);
  endtask

  // the window opens by S+5 and closes at R+2 or later; records within two cycles of either end are free
  task automatic reset_div4_with_records(int offset);
    do begin
      @(negedge clk_core);
    end while (!div4_tick);
    wait_cycles(offset);
    rst_div4_n = 0;
    wait_cycles(5);
    for (int k = 0; k < 3; k++) begin
      @(posedge clk_core);
      stray_acks.push_back(STRAY_DROPPED | (20 + k));
      @(negedge clk_core);
    end
    wait_cycles(14 - 8);
    rst_div4_n = 1;
    wait_cycles(12);
    @(posedge clk_core);
    stray_acks.push_back(23);
  endtask

  task automatic test_reset_all();
    logic [45:0] lines[$];
    longint accepted_before;
    start_up();
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 3; i++) begin
        lines.push_back(pool_line(s * 13, i));
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      reset_in_traffic(1, 1, 1, CORE_RESET_MIN, offset, lines);
      accepted_before = board.requests_accepted;
      send(OP_READ_UNIQUE, offset, lines[offset]);
      write_ctrl_after_reset();
      wait_cycles(SWEEP_CYCLES);
      wait_ready(200);
      wait_cycles(4);
      check_first_accept(accepted_before, $sformatf("all resets %0d", offset));
      random_traffic(lines, 80, 0);
      drain($sformatf("all resets %0d", offset));
      check_registers($sformatf("all resets %0d", offset));
    end
  endtask

  // counterexamples of the protocol models
  task automatic test_scenarios();
    logic [79:0] words[0:4095];
    int index;
    int number;
    for (int i = 0; i < 4096; i++) begin
      words[i] = {4'hf, 76'h0};
    end
    $readmemh("tests/cases/scenarios.memh", words);
    start_up();
    round_trip_min = 6;
    round_trip_max = 12;
    number = -1;
    index = 0;
    forever begin
      logic [79:0] word;
      logic [3:0] command;
      if (index >= 4096) begin
        fail("scenario file has no end command");
        break;
      end
      word = words[index];
      index++;
      command = word[79:76];
      case (command)
        4'd0: break;
        4'd1: send_scenario_request(word[63:0], number);
        4'd2: wait_cycles(int'(word[15:0]));
        4'd3: cpl_hold = 1;
        4'd4: cpl_hold = 0;
        4'd5: ack_hold = 1;
        4'd6: ack_hold = 0;
        4'd7: response_hold[word[3:0]] = 1;
        4'd8: response_hold[word[3:0]] = 0;
        4'd9: wait_idle($sformatf("scenario %0d", number), 6000);
        4'd10: begin
          if (number >= 0) begin
            drain($sformatf("scenario %0d", number));
          end
          number = int'(word[15:0]);
          $display("scenario %0d", number);
        end
        default: begin
          fail($sformatf("scenario word %0d has unknown command %0d", index - 1, command));
          break;
        end
      endcase
    end
    if (index == 1) begin
      fail("scenario file is empty");
    end
    drain($sformatf("scenario %0d", number));
    check_registers("scenarios");
  endtask

  task automatic send_scenario_request(logic [63:0] data, int number);
    logic [45:0] line;
    int waited;
    line = request_line(data);
    waited = 0;
    while (board.is_busy(line)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("scenario %0d: line %h stayed busy, the scenario breaks the home agent's ordering rule", number, line));
        return;
      end
    end
    request_queue.push_back(board.build(request_opcode(data), request_agent(data), line));
  endtask

  // every register
  task automatic test_registers();
    logic [31:0] value;
    logic [45:0] lines[$];
    start_up();

    axi_read(ADDR_ID, ID_VALUE, '1, 2'b00, value);
    axi_read(ADDR_CTRL, 32'h2, '1, 2'b00, value);
    axi_read(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, '1, 2'b00, value);
    axi_read(ADDR_STATUS, 32'h1, 32'h0000_7f07, 2'b00, value);
    axi_read(ADDR_ERR_INJECT, 32'h0, 32'h1, 2'b00, value);
    axi_read(ADDR_POISON_CLEAR, 32'h0, '1, 2'b00, value);

    // read-write fields and byte strobes
    write_ctrl(1, 0);
    axi_read(ADDR_CTRL, 32'h1, 32'h3, 2'b00, value);
    axi_write(ADDR_CTRL, 32'h0000_0002, 4'h0, 2'b00);
    axi_read(ADDR_CTRL, 32'h1, 32'h3, 2'b00, value);
    axi_write(ADDR_CTRL, 32'h0000_0002, 4'h1, 2'b00);
    board.ctrl_event_enable = 0;
    board.ctrl_corrected_report_enable = 1;
    axi_read(ADDR_CTRL, 32'h2, 32'h3, 2'b00, value);
    axi_write(ADDR_CREDIT_LIMIT, 32'h1234_5678, 4'h5, 2'b00);
    axi_read(ADDR_CREDIT_LIMIT, 32'h8834_8878, '1, 2'b00, value);
    axi_write(ADDR_CREDIT_LIMIT, 32'h7766_5544, 4'ha, 2'b00);
    axi_read(ADDR_CREDIT_LIMIT, 32'h7734_5578, '1, 2'b00, value);
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    axi_read(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, '1, 2'b00, value);

    // read-only registers keep their value
    axi_write(ADDR_ID, 32'h0, 4'hf, 2'b00);
    axi_read(ADDR_ID, ID_VALUE, '1, 2'b00, value);

    // unmapped addresses
    axi_read(12'h01c, 32'h0, '1, 2'b10, value);
    axi_read(12'h060, 32'h0, '1, 2'b10, value);
    axi_read(12'hffc, 32'h0, '1, 2'b10, value);
    axi_read(12'h804, 32'h0, '1, 2'b10, value);
    axi_write(12'h01c, 32'hffff_ffff, 4'hf, 2'b10);
    axi_write(12'h100, 32'hffff_ffff, 4'hf, 2'b10);
    axi_read(ADDR_CTRL, 32'h2, 32'h3, 2'b00, value);

    // counters after traffic
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 10; i++) begin
        lines.push_back(pool_line(30 + s, i));
      end
    end
    for (int round = 0; round < 3; round++) begin
      randomize_knobs();
      random_traffic(lines, 150, 50);
      drain($sformatf("registers round %0d", round));
      ras_ready_percent = 100;
      check_registers($sformatf("registers round %0d", round));
    end

    // entries stay in use until their acknowledgement
    ack_hold = 1;
    for (int i = 0; i < 5; i++) begin
      send(OP_READ_ONCE, i, pool_line(251, i));
    end
    wait_sent();
    wait_cycles(30);
    axi_read(ADDR_STATUS, 32'h0000_0501, 32'h0000_7f07, 2'b00, value);
    ack_hold = 0;
    drain("occupancy");

    // the injection arm reads back and clears when it is used
    fill_set(250, 2, 0);
    inject(3, 0);
    axi_read(ADDR_ERR_INJECT, 32'h0000_000d, 32'h0000_00ff, 2'b00, value);
    send(OP_READ_UNIQUE, 3, pool_line(250, 0));
    drain("injection used");
    axi_read(ADDR_ERR_INJECT, 32'h0, 32'h1, 2'b00, value);
    send(OP_READ_ONCE, 4, pool_line(250, 1));
    drain("injection found");
    check_registers("registers");
  endtask

endmodule
