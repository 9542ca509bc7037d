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
  localparam int TRACKER_ENTRIES = `SF_TRACKER_ENTRIES;
  // parked entries, the eight held ways, two temporary entries and the two misses of the
  // last replay round fill the tracker
  localparam int REPLAY_PARKED = TRACKER_ENTRIES - 11;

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
    .scan_clk(scan_clk),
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
  logic intake_held;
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
    ready_due = release_edge >= 0 && cycle == release_edge + SWEEP_CYCLES + 1 && div2_pin_seen;
    // under rst_core_n the output holds take the divided control outputs low from S+1, ahead of the clearing
    div2_held = (core_low_edge >= 0 && cycle >= core_low_edge + 1 && (release_edge < 0 || cycle < div2_run_edge))
      || (div2_low_edge >= 0 && cycle >= div2_low_edge + 5 && (!div2_pin_seen || cycle < div2_run_edge));
    // intake may open one cycle ahead, since a request sampled at the run edge is taken by running logic
    intake_held = div2_low_edge >= 0 && cycle >= div2_low_edge + 5 && (!div2_pin_seen || cycle + 1 < div2_run_edge);
    div4_held = (core_low_edge >= 0 && cycle >= core_low_edge + 1 && (release_edge < 0 || cycle < div4_run_edge))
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

  // ERR_INJECT writes and resets at the pins, for the injection rule
  always @(negedge clk_core) begin
    if (!rst_core_n || !rst_div2_n) begin
      board.inject_rule.reset(cycle);
    end else if (phase_known && !div2_tick && axi_awvalid && axi_awready && axi_wvalid
                 && axi_awaddr[11:2] == ADDR_ERR_INJECT[11:2] && axi_wstrb[0]) begin
      board.inject_rule.write(axi_wdata[0], axi_wdata[1], int'(axi_wdata[7:2]), cycle + 1);
    end
  end

  // CREDIT_LIMIT writes at the pins, for the link partners' mirror of the lanes
  always @(negedge clk_core) begin
    if (rst_core_n && rst_div2_n && !scan_mode && phase_known && !div2_tick && axi_awvalid && axi_awready
        && axi_wvalid && axi_awaddr[11:2] == ADDR_CREDIT_LIMIT[11:2]) begin
      board.credit_limit_write(axi_wdata, axi_wstrb, cycle + 1);
    end
  end

  sf_tb_monitor u_monitor (
    .clk_core(clk_core),
    .core_held(core_held),
    .sweep_window(sweep_window),
    .div2_held(div2_held),
    .intake_held(intake_held),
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

  sf_tb_completion_order u_completion_order (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .scan_mode(scan_mode),
    .div2_phase(div2_phase),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry),
    .snoop_valid({ccix3_snp1_valid, ccix3_snp0_valid, ccix2_snp1_valid, ccix2_snp0_valid,
                  ccix1_snp1_valid, ccix1_snp0_valid, ccix0_snp1_valid, ccix0_snp0_valid}),
    .snoop_data({ccix3_snp1_data, ccix3_snp0_data, ccix2_snp1_data, ccix2_snp0_data,
                 ccix1_snp1_data, ccix1_snp0_data, ccix0_snp1_data, ccix0_snp0_data}),
    .rsp_valid({ccix3_rsp1_valid, ccix3_rsp0_valid, ccix2_rsp1_valid, ccix2_rsp0_valid,
                ccix1_rsp1_valid, ccix1_rsp0_valid, ccix0_rsp1_valid, ccix0_rsp0_valid}),
    .rsp_data({ccix3_rsp1_data, ccix3_rsp0_data, ccix2_rsp1_data, ccix2_rsp0_data,
               ccix1_rsp1_data, ccix1_rsp0_data, ccix0_rsp1_data, ccix0_rsp0_data})
  );

  // run
  initial begin
    board = new(TRACKER_ENTRIES);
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
      "hotset": begin
        test_hotset();
        test_plru_spacing();
      end
      "credits": test_credits();
      "errors": begin
        test_errors();
        test_poison_every_set();
        test_inject_collision();
      end
      "reset_core": test_reset_core();
      "reset_div2": test_reset_div2();
      "reset_div4": test_reset_div4();
      "reset_all": test_reset_all();
      "scenarios": test_scenarios();
      "registers": test_registers();
      "inject_collision": test_inject_collision();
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
      initial_grant_wait[p] = 0;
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

  task automatic write_ctrl(bit event_enable, bit corrected_enable, bit uncorrected_mask = 0);
    axi_write(ADDR_CTRL, ctrl_word(event_enable, corrected_enable, uncorrected_mask), 4'hf, 2'b00);
    board.ctrl_event_enable = event_enable;
    board.ctrl_corrected_report_enable = corrected_enable;
    board.ctrl_uncorrected_report_mask = uncorrected_mask;
  endtask

  task automatic check_ctrl();
    logic [31:0] value;
    axi_read(ADDR_CTRL, board.ctrl_value(), '1, 2'b00, value);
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
    status[14] = board.inject_rule.armed();
    axi_read(ADDR_STATUS, status, 32'h0000_7f07, 2'b00, value);
    for (int w = 0; w < 8; w++) begin
      axi_read(12'(ADDR_POISON_BASE + 4 * w), board.poison_word(w), '1, 2'b00, value);
    end
    axi_read(ADDR_CREDIT_LIMIT, board.credit_limit, '1, 2'b00, value);
    axi_read(ADDR_CTRL, board.ctrl_value(), '1, 2'b00, value);
    // ERR_INJECT bits 7:1 as last written, or 0 after a reset
    axi_read(ADDR_ERR_INJECT, board.inject_rule.value(), '1, 2'b00, value);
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

  // workload: a stream without directory writes, then a stream of writes, at the stated round
  // trips, and the stream of writes again at the long snoop round trip
  localparam int LONG_SNOOP_ROUND_TRIP = 56;

  task automatic test_workload();
    logic [45:0] lines[$];
    int sent;
    longint accepted_before;
    int lookup_rate;
    int update_rate;
    int long_trip_rate;
    int stream_length;
    int peak_entries;
    int long_trip_peak;
    int snoop_round_trip;
    int grant_round_trip;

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
    update_stream(lines, 1000, update_rate, peak_entries);
    drain("update stream");
    check_registers("workload");
    snoop_round_trip = round_trip_max;
    grant_round_trip = grant_delay_max + 3;

    // the same stream at the long snoop round trip, with the same grant round trip
    round_trip_min = LONG_SNOOP_ROUND_TRIP;
    round_trip_max = LONG_SNOOP_ROUND_TRIP;
    update_stream(lines, 1000, long_trip_rate, long_trip_peak);
    drain("long-trip update stream");
    check_registers("long-trip workload");

    $display("FIGURE lookup_per_kcycle %0d", lookup_rate);
    $display("FIGURE update_per_kcycle %0d", update_rate);
    $display("FIGURE snoop_round_trip_cycles %0d", snoop_round_trip);
    $display("FIGURE grant_round_trip_cycles %0d", grant_round_trip);
    $display("FIGURE peak_requests_in_flight %0d", peak_entries);
    $display("FIGURE update_long_trip_per_kcycle %0d", long_trip_rate);
    $display("FIGURE long_trip_snoop_round_trip_cycles %0d", round_trip_max);
    $display("FIGURE long_trip_grant_round_trip_cycles %0d", grant_delay_max + 3);
    $display("FIGURE long_trip_peak_requests_in_flight %0d", long_trip_peak);
  endtask

  // READ_UNIQUE to lines of one holder, as fast as intake takes them
  task automatic update_stream(logic [45:0] lines[$], int count, output int update_rate, inout int peak);
    int sent;
    longint accepted_before;
    sent = 0;
    accepted_before = board.requests_accepted;
    while (sent < count) begin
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
        peak = (board.by_tag.num() + board.awaiting_ack.num() > peak) ? board.by_tag.num() + board.awaiting_ack.num() : peak;
      end
    end
    wait_sent();
    wait_cycles(2);
    // at the long round trip the last request can still wait for a free entry
    wait_accepted(accepted_before + count, "update stream");
    update_rate = rate(accepted_before, count);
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
    for (int i = 0; i < TRACKER_ENTRIES - 4; i++) begin
      send(OP_READ_SHARED, (i + 3) % 16, pool_line(120 + i % 20, 3 + i / 20));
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

    // a request for a victim line stalls until the last back-invalidation is answered, whichever
    // entry the victim takes and whichever agent answers last
    victim_walk(15, 0, 15);
    victim_walk(0, 15, 1);
    foreach (walk_met[agent]) begin
      if (walk_met[agent] < TRACKER_ENTRIES - 8) begin
        fail($sformatf("requests met victims that agent %0d answered last in only %0d tracker entries", agent, walk_met[agent]));
      end
    end

    // replays in every tracker entry
    for (int round = 0; round < 2 * REPLAY_PARKED; round++) begin
      replay_round(round % REPLAY_PARKED, (round < REPLAY_PARKED) ? 2 : 0, round);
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

    // a request for the victim line at every offset behind the evicting miss
    // Each request that stalls waits for the same retirement, so the cycles that STALLS counts
    // and the gap between the two acceptances add up to the same figure at every offset.
    begin
      longint stall_end;
      int stalled_rounds;
      stall_end = -1;
      stalled_rounds = 0;
      for (int offset = 0; offset < VICTIM_OFFSETS; offset++) begin
        int stalled;
        longint gap;
        bit replayed;
        victim_request_offset(offset, stalled, gap, replayed);
        if (replayed || stalled == 0) begin
          continue;
        end
        stalled_rounds++;
        if (stall_end < 0) begin
          stall_end = gap + stalled;
        end else if (gap + stalled != stall_end) begin
          fail($sformatf("a request for the victim line accepted %0d cycles after the miss stalled %0d cycles, so its stall ends %0d cycles after the miss, where earlier offsets end at %0d", gap, stalled, gap + stalled, stall_end));
        end
      end
      if (stalled_rounds < 4) begin
        fail($sformatf("only %0d of %0d requests for the victim line stalled without a replay", stalled_rounds, VICTIM_OFFSETS));
      end
    end
    // a request replayed on the victim of its line, woken by the victim entry's retirement alone
    begin
      int replayed_rounds;
      replayed_rounds = 0;
      for (int offset = 0; offset < WAKE_OFFSETS; offset++) begin
        bit replayed;
        victim_wake_offset(offset, replayed);
        replayed_rounds += int'(replayed);
      end
      if (replayed_rounds < 2) begin
        fail($sformatf("only %0d of %0d requests for the victim line were replayed, so the wake by a victim retirement was not tested", replayed_rounds, WAKE_OFFSETS));
      end
    end
    for (int offset = 0; offset < HIT_OFFSETS; offset++) begin
      hit_then_plru_line(offset);
    end

    replay_into_last_entry();
    replay_after_victim();

    // a new request that issues between a retirement and the replay that it wakes
    begin
      int held_rounds;
      held_rounds = 0;
      for (int offset = 0; offset < RESERVE_OFFSETS; offset++) begin
        bit held;
        replay_behind_new_miss(offset, held);
        held_rounds += int'(held);
      end
      if (held_rounds == 0) begin
        fail($sformatf("the replayed miss waited for the victim reserve in none of %0d rounds", RESERVE_OFFSETS));
      end
    end

    check_registers("hotset");
    $display("FIGURE requests_held_in_full_tracker %0d", tracker_size);
  endtask

  // Back-invalidations to the parking agent stay unanswered, so every step leaves one more
  // victim entry live and pushes the next victim one entry lower. At each step every tested
  // agent in turn owns all eight lines of the step's set, so that the next miss there evicts a
  // line whose only sharer is that agent.
  // The twenty walk sets are used again from step 20 on. Parking sets beyond the twenty of
  // PARK_WALK_SET are taken from sets 40 and up, which hold a line or a full set by then.
  localparam int WALK_SET = 170;
  localparam int WALK_SETS = 20;
  localparam int PARK_WALK_SET = 190;
  localparam int PARK_WALK_SPILL_SET = 40;
  localparam int WALK_STEPS = TRACKER_ENTRIES - 4;
  int walk_index[SETS];
  int walk_met[int];

  function automatic int other_agent(int first, int avoid_a, int avoid_b);
    int agent;
    agent = first % AGENTS;
    while (agent == avoid_a || agent == avoid_b) begin
      agent = (agent + 1) % AGENTS;
    end
    return agent;
  endfunction

  function automatic int open_set_victims(int set);
    int count;
    count = 0;
    foreach (board.sets[set].victims[i]) begin
      if (board.sets[set].victims[i].observed && !board.sets[set].victims[i].closed) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_set(int set, string where);
    int waited;
    waited = 0;
    while (!(request_queue.size() == 0 && board.idle() && open_set_victims(set) == 0)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: set %0d did not settle (%0d requests open, %0d victims open)", where, set, board.by_tag.num(), open_set_victims(set)));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // every line of the set held by the agent alone, filling the free ways of the set
  task automatic own_set(int set, int agent);
    logic [45:0] lines[$];
    int free_ways;
    free_ways = WAYS - board.sets[set].lines.num();
    foreach (board.sets[set].lines[line]) begin
      if (board.sets[set].lines[line].presence != 16'(1) << agent) begin
        lines.push_back(line);
      end
    end
    foreach (lines[i]) begin
      send(OP_READ_UNIQUE, agent, lines[i]);
    end
    for (int way = 0; way < free_ways; way++) begin
      while (board.sets[set].lines.exists(pool_line(set, walk_index[set]))) begin
        walk_index[set]++;
      end
      send(OP_READ_SHARED, agent, pool_line(set, walk_index[set]));
      walk_index[set]++;
    end
    wait_set(set, "own set");
    if (board.sets[set].lines.num() != WAYS) begin
      fail($sformatf("set %0d holds %0d lines, not %0d", set, board.sets[set].lines.num(), WAYS));
    end
    foreach (board.sets[set].lines[line]) begin
      if (board.sets[set].lines[line].presence != 16'(1) << agent) begin
        fail($sformatf("line %h of set %0d has presence %h, not agent %0d alone", line, set, board.sets[set].lines[line].presence, agent));
      end
    end
  endtask

  // a miss evicts a line of the tested agent, whose back-invalidation is held while a
  // request for the victim line waits at intake
  task automatic victim_stall(int set, int agent, int parking, output int entry);
    int requester;
    logic [45:0] line;
    logic [7:0] tag;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    own_set(set, agent);
    response_hold[agent] = 1;
    requester = other_agent(agent + 1, agent, parking);
    send(OP_READ_UNIQUE, requester, pool_line(set, walk_index[set]));
    walk_index[set]++;
    wait_victim(set, "victim entries", line, entry);
    if (entry < 0) begin
      response_hold[agent] = 0;
      return;
    end
    axi_read_raw(ADDR_STALLS, stalls_before);
    send_tagged(OP_READ_SHARED, other_agent(requester + 1, agent, parking), line, tag);
    wait_cycles(40);
    axi_read_raw(ADDR_STALLS, stalls_after);
    if (stalls_after - stalls_before < 20) begin
      fail($sformatf("STALLS rose by %0d while a request waited on the victim in entry %0d, agent %0d unanswered", stalls_after - stalls_before, entry, agent));
    end
    if (tag_completed(tag)) begin
      fail($sformatf("a request for the victim line in entry %0d completed before agent %0d answered its back-invalidation", entry, agent));
    end
    response_hold[agent] = 0;
    wait_set(set, "victim entries");
  endtask

  // A request for the line that a miss evicts follows the miss by a given number of cycles,
  // so that over the offsets it reaches the conflict check in the cycle in which S1 takes the
  // victim, before the victim has an entry. It must wait for the back-invalidation like any
  // later request. The back-invalidation is answered a fixed time after the miss is accepted,
  // so every request that stalls waits for the same retirement.
  localparam int OFFSET_SET = 20;
  localparam int VICTIM_OFFSETS = 12;
  localparam int VICTIM_HOLD = 48;

  task automatic victim_request_offset(int offset, output int stalled, output longint gap, output bit replayed);
    int set;
    int agent;
    int requester;
    int entry;
    bit found;
    logic [45:0] predicted;
    logic [45:0] line;
    logic [7:0] tag;
    logic [7:0] miss_tag;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    stalled = 0;
    gap = -1;
    replayed = 1;
    set = OFFSET_SET + offset;
    agent = offset % AGENTS;
    requester = other_agent(agent + 1, agent, agent);
    own_set(set, agent);
    predicted = board.sets[set].line_at(plru_victim(board.sets[set].plru, 8'hff), found);
    if (!found || board.sets[set].plru_known != 7'h7f) begin
      fail($sformatf("set %0d: the model does not know the victim of the next miss", set));
      return;
    end

    axi_read_raw(ADDR_STALLS, stalls_before);
    axi_read_raw(ADDR_REPLAYS, replays_before);
    response_hold[agent] = 1;
    send_tagged(OP_READ_UNIQUE, requester, pool_line(set, walk_index[set]), miss_tag);
    walk_index[set]++;
    wait_cycles(offset);
    send_tagged(OP_READ_SHARED, other_agent(requester + 1, agent, requester), predicted, tag);
    wait_victim(set, "victim request offset", line, entry);
    if (entry >= 0 && line != predicted) begin
      fail($sformatf("set %0d: the miss evicted line %h, not the line %h that the pseudo-LRU names", set, line, predicted));
    end
    while (cycle < accept_of(miss_tag) + VICTIM_HOLD) begin
      @(negedge clk_core);
    end
    if (tag_completed(tag)) begin
      fail($sformatf("a request for the victim line %0d cycles behind the miss completed before agent %0d answered its back-invalidation", offset, agent));
    end
    response_hold[agent] = 0;
    wait_set(set, "victim request offset");
    axi_read_raw(ADDR_STALLS, stalls_after);
    axi_read_raw(ADDR_REPLAYS, replays_after);
    stalled = int'(stalls_after - stalls_before);
    replayed = replays_after != replays_before;
    gap = accept_of(tag) - accept_of(miss_tag);
    note($sformatf("victim request offset %0d: accepted %0d cycles after the miss, stalled %0d cycles, replays %0d", offset, gap, stalled, replays_after - replays_before));
  endtask

  // The request for the victim line follows the miss closely enough to be replayed, and every
  // acknowledgement is held, so the miss keeps its entry and no request entry of the set
  // retires. The victim entry is then the only entry of the set to retire, and its retirement
  // alone must wake the replay (interface, Same set), which completes while the miss's
  // acknowledgement is still held. A replay that slept on would wait for that acknowledgement.
  localparam int WAKE_OFFSETS = 4;
  localparam int WAKE_WAIT = 120;

  task automatic victim_wake_offset(int offset, output bit replayed);
    int set;
    int agent;
    int requester;
    int entry;
    int waited;
    bit found;
    logic [45:0] predicted;
    logic [45:0] line;
    logic [7:0] tag;
    logic [7:0] miss_tag;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    replayed = 0;
    set = OFFSET_SET + offset;
    agent = (offset + 5) % AGENTS;
    requester = other_agent(agent + 1, agent, agent);
    own_set(set, agent);
    predicted = board.sets[set].line_at(plru_victim(board.sets[set].plru, 8'hff), found);
    if (!found || board.sets[set].plru_known != 7'h7f) begin
      fail($sformatf("set %0d: the model does not know the victim of the next miss", set));
      return;
    end

    axi_read_raw(ADDR_REPLAYS, replays_before);
    ack_hold = 1;
    response_hold[agent] = 1;
    send_tagged(OP_READ_UNIQUE, requester, pool_line(set, walk_index[set]), miss_tag);
    walk_index[set]++;
    wait_cycles(offset);
    send_tagged(OP_READ_SHARED, other_agent(requester + 1, agent, requester), predicted, tag);
    wait_victim(set, "victim wake", line, entry);
    if (entry >= 0 && line != predicted) begin
      fail($sformatf("set %0d: the miss evicted line %h, not the line %h that the pseudo-LRU names", set, line, predicted));
    end
    while (cycle < accept_of(miss_tag) + VICTIM_HOLD) begin
      @(negedge clk_core);
    end
    axi_read_raw(ADDR_REPLAYS, replays_after);
    replayed = replays_after != replays_before;
    response_hold[agent] = 0;
    waited = 0;
    while (!tag_completed(tag) && waited < WAKE_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!tag_completed(tag)) begin
      fail($sformatf("victim wake offset %0d: the request for the victim line of set %0d (%s) had not completed %0d cycles after agent %0d's back-invalidation was released, with the miss's acknowledgement held",
                     offset, set, replayed ? "replayed" : "not replayed", WAKE_WAIT, agent));
    end
    ack_hold = 0;
    wait_set(set, "victim wake");
    note($sformatf("victim wake offset %0d: replays %0d, completed %0d cycles after the release", offset, replays_after - replays_before, waited));
  endtask

  // A hit in a full set names no victim, so a request that follows it for the line in the way
  // that the pseudo-LRU points at meets no line conflict and must not stall, whatever the gap.
  localparam int HIT_SET = 0;
  localparam int HIT_OFFSETS = 10;

  task automatic hit_then_plru_line(int offset);
    int set;
    int way;
    int hit_agent;
    int next_agent;
    bit found;
    logic [3:0] hit_opcode;
    logic [3:0] next_opcode;
    logic [45:0] hit_line;
    logic [45:0] next_line;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    set = HIT_SET + offset;
    own_set(set, offset % AGENTS);
    if (board.sets[set].lines.num() != WAYS || board.sets[set].plru_known != 7'h7f) begin
      fail($sformatf("set %0d is not full with a known pseudo-LRU state", set));
      return;
    end
    way = plru_victim(board.sets[set].plru, 8'hff);
    next_line = board.sets[set].line_at(way, found);
    hit_line = board.sets[set].line_at((way + 1) % WAYS, found);
    if (!pick_no_update(hit_line, hit_opcode, hit_agent) || !pick_no_update(next_line, next_opcode, next_agent)) begin
      fail($sformatf("set %0d has no request without a directory write", set));
      return;
    end

    axi_read_raw(ADDR_STALLS, stalls_before);
    send(hit_opcode, hit_agent, hit_line);
    wait_cycles(offset);
    send(next_opcode, next_agent, next_line);
    wait_set(set, "hit then pseudo-LRU line");
    axi_read_raw(ADDR_STALLS, stalls_after);
    if (stalls_after != stalls_before) begin
      fail($sformatf("STALLS rose by %0d for a request %0d cycles behind a hit of its set, with no line in flight", stalls_after - stalls_before, offset));
    end
  endtask

  // A replay re-enters with a single free entry, which its eviction must take as the victim
  // entry. Eight hits hold the ways of the set and wait for their grants, the replayed miss and
  // fillers hold every other entry but one, and a miss elsewhere takes that one as its victim
  // entry. The first hit's grant then retires the only entry that frees.
  localparam int LAST_SET = 252;
  localparam int LAST_VICTIM_SET = 253;
  localparam int LAST_FILLER_SETS[13] = '{115, 116, 117, 118, 119, 140, 141, 157, 158, 159, 167, 168, 169};

  // Eight hits, the replayed miss and the miss with its victim entry take eleven entries,
  // and the fillers take the rest.
  localparam int LAST_FILLERS = TRACKER_ENTRIES - 11;

  task automatic replay_into_last_entry();
    logic [31:0] value;
    logic [45:0] line;
    int entry;
    own_set(LAST_SET, 0);
    own_set(LAST_VICTIM_SET, 4);
    foreach (LAST_FILLER_SETS[i]) begin
      int room;
      room = (LAST_FILLERS - i + $size(LAST_FILLER_SETS) - 1) / $size(LAST_FILLER_SETS);
      if (board.sets[LAST_FILLER_SETS[i]].lines.num() + room > WAYS) begin
        fail($sformatf("filler set %0d has no room for %0d lines", LAST_FILLER_SETS[i], room));
      end
    end

    grant_hold[1] = 1;
    grant_hold[2] = 1;
    grant_hold[3] = 1;
    send(OP_READ_SHARED, 1, pool_line(LAST_SET, 0));
    for (int way = 1; way < WAYS; way++) begin
      send(OP_READ_SHARED, 2, pool_line(LAST_SET, way));
    end
    wait_sent();
    wait_cycles(20);
    send(OP_READ_SHARED, 2, pool_line(LAST_SET, walk_index[LAST_SET]));
    walk_index[LAST_SET]++;
    for (int k = 0; k < LAST_FILLERS; k++) begin
      int set;
      set = LAST_FILLER_SETS[k % $size(LAST_FILLER_SETS)];
      send(OP_READ_SHARED, 3, pool_line(set, walk_index[set] + 40 + k / $size(LAST_FILLER_SETS)));
    end
    wait_sent();
    wait_cycles(20);
    response_hold[4] = 1;
    send(OP_READ_SHARED, 3, pool_line(LAST_VICTIM_SET, walk_index[LAST_VICTIM_SET]));
    walk_index[LAST_VICTIM_SET]++;
    wait_sent();
    wait_cycles(60);
    axi_read(ADDR_STATUS, 32'(TRACKER_ENTRIES) << 8, 32'h0000_3f00, 2'b00, value);

    // the retirement wakes the replay, whose eviction needs the entry that it freed
    response_hold[0] = 1;
    grant_hold[1] = 0;
    wait_victim(LAST_SET, "replay into the last entry", line, entry);
    wait_cycles(20);
    axi_read(ADDR_STATUS, 32'(TRACKER_ENTRIES) << 8, 32'h0000_3f00, 2'b00, value);
    response_hold[0] = 0;
    response_hold[4] = 0;
    grant_hold[2] = 0;
    grant_hold[3] = 0;
    drain("replay into the last entry");
  endtask

  // A victim entry of the set has retired before the miss is replayed, and no entry of the set
  // retires while the replay waits, so the replay is not woken.
  localparam int STALE_SET = 254;

  task automatic replay_after_victim();
    int agents[WAYS];
    logic [45:0] held_lines[$];
    logic [31:0] replays_before;
    logic [31:0] replayed;
    logic [31:0] replays_after;
    for (int way = 0; way < WAYS; way++) begin
      agents[way] = (way == 0) ? 4 : 5;
    end
    fill_set_owned(STALE_SET, 0, agents, 0);
    send(OP_READ_SHARED, 8, pool_line(STALE_SET, WAYS));
    wait_set(STALE_SET, "replay after a victim");

    foreach (board.sets[STALE_SET].lines[line]) begin
      held_lines.push_back(line);
    end
    response_hold[4] = 1;
    response_hold[5] = 1;
    response_hold[8] = 1;
    foreach (held_lines[i]) begin
      send(OP_READ_UNIQUE, 6, held_lines[i]);
    end
    wait_sent();
    wait_cycles(30);
    axi_read_raw(ADDR_REPLAYS, replays_before);
    send(OP_READ_SHARED, 7, pool_line(STALE_SET, WAYS + 1));
    wait_sent();
    wait_cycles(30);
    axi_read_raw(ADDR_REPLAYS, replayed);
    if (replayed - replays_before != 1) begin
      fail($sformatf("%0d replays of a miss into a set whose eight ways are held", replayed - replays_before));
    end
    wait_cycles(100);
    axi_read_raw(ADDR_REPLAYS, replays_after);
    if (replays_after != replayed) begin
      fail($sformatf("REPLAYS rose from %0d to %0d while no entry of the replayed set retired, after a victim of the set had retired", replayed, replays_after));
    end
    response_hold[4] = 0;
    response_hold[5] = 0;
    response_hold[8] = 0;
    drain("replay after a victim");
  endtask

  // A retirement wakes a replay two or three cycles before the replay is ready, and a new
  // request may issue meanwhile, so only the reserve rule for replays keeps a victim entry for
  // the replay. Eight hits hold the ways of the set and wait for their grants, and misses that
  // do not allocate hold every other entry but two. A miss into the held set is followed by a
  // miss into a full set elsewhere, and the first hit's acknowledgement lands one cycle later
  // in each round. When it lands while the first miss is at D2 or D3, the second miss takes the
  // last two entries, and the replay must wait for a retirement before it evicts the freed way.
  localparam int RESERVE_SET = 12;
  localparam int RESERVE_VICTIM_SET = 13;
  localparam int RESERVE_FILLER_SETS[14] = '{14, 15, 16, 17, 18, 19, 32, 33, 34, 35, 36, 37, 38, 39};
  localparam int RESERVE_FILLERS = TRACKER_ENTRIES - 10;
  localparam int RESERVE_OFFSETS = 10;

  task automatic replay_behind_new_miss(int offset, output bit held);
    logic [45:0] held_lines[$];
    logic [45:0] replay_line;
    logic [7:0] replay_tag;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] value;
    int saved_ack_max;
    int waited;
    bit evicted;

    own_set(RESERVE_SET, 0);
    own_set(RESERVE_VICTIM_SET, 4);
    foreach (board.sets[RESERVE_SET].lines[line]) begin
      held_lines.push_back(line);
    end

    grant_hold[1] = 1;
    grant_hold[2] = 1;
    grant_hold[3] = 1;
    send(OP_READ_SHARED, 1, held_lines[0]);
    for (int way = 1; way < WAYS; way++) begin
      send(OP_READ_SHARED, 2, held_lines[way]);
    end
    for (int k = 0; k < RESERVE_FILLERS; k++) begin
      send(OP_READ_ONCE, 3, pool_line(RESERVE_FILLER_SETS[k % $size(RESERVE_FILLER_SETS)], 64 + k / $size(RESERVE_FILLER_SETS)));
    end
    wait_sent();
    wait_cycles(40);
    axi_read(ADDR_STATUS, 32'(TRACKER_ENTRIES - 2) << 8, 32'h0000_3f00, 2'b00, value);

    // the acknowledgement follows the grant in the same cycle
    saved_ack_max = ack_delay_max;
    ack_delay_max = 0;
    response_hold[4] = 1;
    axi_read_raw(ADDR_REPLAYS, replays_before);
    replay_line = pool_line(RESERVE_SET, walk_index[RESERVE_SET]);
    walk_index[RESERVE_SET]++;
    send_tagged(OP_READ_SHARED, 2, replay_line, replay_tag);
    send(OP_READ_SHARED, 3, pool_line(RESERVE_VICTIM_SET, walk_index[RESERVE_VICTIM_SET]));
    walk_index[RESERVE_VICTIM_SET]++;
    wait_cycles(offset);
    @(posedge clk_core);
    grant_hold[1] = 0;
    wait_cycles(40);
    axi_read_raw(ADDR_REPLAYS, replays_after);
    held = replays_after != replays_before && !tag_completed(replay_tag);

    // the victim entry of the second miss is the first to retire
    response_hold[4] = 0;
    waited = 0;
    evicted = 0;
    while (!evicted && waited < 300) begin
      foreach (board.sets[RESERVE_SET].victims[i]) begin
        if (board.sets[RESERVE_SET].victims[i].observed && board.sets[RESERVE_SET].victims[i].line == held_lines[0]) begin
          evicted = 1;
        end
      end
      @(negedge clk_core);
      waited++;
    end
    if (!evicted) begin
      fail($sformatf("offset %0d: the miss for line %h took the way of line %h with no back-invalidation", offset, replay_line, held_lines[0]));
    end
    ack_delay_max = saved_ack_max;
    drain($sformatf("replay behind a new miss %0d", offset));
  endtask

  task automatic victim_walk(int parking, int first_agent, int agent_count);
    bit met[AGENTS][64];
    int entry;
    logic [45:0] line;

    // no line of the walk's sets may wait on the parking agent
    for (int step = 0; step < WALK_SETS; step++) begin
      if (board.sets[WALK_SET + step].lines.num() != 0) begin
        own_set(WALK_SET + step, first_agent);
      end
    end

    response_hold[parking] = 1;
    for (int step = 0; step < WALK_STEPS; step++) begin
      int park_set;
      park_set = (step < WALK_SETS) ? PARK_WALK_SET + step : PARK_WALK_SPILL_SET + step - WALK_SETS;
      for (int k = 0; k < agent_count; k++) begin
        int agent;
        agent = other_agent(first_agent + k, parking, parking);
        victim_stall(WALK_SET + step % WALK_SETS, agent, parking, entry);
        if (entry < 0) begin
          break;
        end
        if (!met[agent][entry]) begin
          met[agent][entry] = 1;
          walk_met[agent] = walk_met.exists(agent) ? walk_met[agent] + 1 : 1;
        end
      end

      // park a victim in the entry just tested
      own_set(park_set, parking);
      send(OP_READ_UNIQUE, other_agent(parking + 1, parking, parking), pool_line(park_set, walk_index[park_set]));
      walk_index[park_set]++;
      wait_victim(park_set, "victim entries", line, entry);
    end
    response_hold[parking] = 0;
    drain("victim entries");
  endtask

  // Two misses into a set whose eight ways are held are replayed and wait for a retirement
  // in their set. Entries below them are parked on unanswered snoops, and temporary
  // entries free up just before the misses arrive, so that the misses take the entries
  // that the round names. The second miss has every tag bit of the first inverted.
  // Each round has a set of its own up to REPLAY_SETS, and later rounds use those sets again
  // once every agent has evicted their lines.
  localparam int REPLAY_SET = 210;
  localparam int REPLAY_SETS = 26;
  localparam int PARK_SET = 142;
  localparam int PARK_SETS = 14;
  localparam int BACKGROUND_SET = 156;
  int background_index;

  function automatic logic [45:0] park_line(int index, int round);
    return pool_line(PARK_SET + index % PARK_SETS, round + 2 * REPLAY_PARKED * (index / PARK_SETS));
  endfunction

  // every line of the set evicted by each of its sharers
  task automatic empty_set(int set);
    logic [45:0] lines[$];
    int agents[$];
    foreach (board.sets[set].lines[line]) begin
      for (int agent = 0; agent < AGENTS; agent++) begin
        if (board.sets[set].lines[line].presence[agent]) begin
          lines.push_back(line);
          agents.push_back(agent);
        end
      end
    end
    foreach (lines[i]) begin
      send(OP_EVICT, agents[i], lines[i]);
    end
    wait_set(set, "empty set");
    if (board.sets[set].lines.num() != 0) begin
      fail($sformatf("set %0d still holds %0d lines after every sharer evicted them", set, board.sets[set].lines.num()));
    end
  endtask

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

    set = REPLAY_SET + round % REPLAY_SETS;
    if (round >= REPLAY_SETS) begin
      empty_set(set);
    end
    for (int way = 0; way < WAYS; way++) begin
      agents[way] = (way == 0) ? 4 : 5;
    end
    fill_set_owned(set, 0, agents, 0);
    for (int i = 0; i < parked + temporary; i++) begin
      send(OP_READ_SHARED, (i < parked) ? 10 : 11, park_line(i, round));
    end
    wait_requests("replay setup", 4000);

    response_hold[4] = 1;
    response_hold[5] = 1;
    response_hold[10] = 1;
    response_hold[11] = 1;
    for (int i = 0; i < parked + temporary; i++) begin
      send(OP_READ_UNIQUE, 9, park_line(i, round));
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

  // pseudo-LRU order of every set under back-to-back lookups of that set
  // The first lookup hits the way that the pseudo-LRU points at, or misses, and a miss of the
  // same set follows one to four cycles later with lookups of another set in between. Taken from
  // the bits as they were before the first lookup, the second victim would be another way, both
  // when the bits come through the bypass and when they come from the set's own registers.
  int plru_line_index[SETS];

  function automatic longint accept_of(logic [7:0] tag);
    for (int i = board.accepted_list.size() - 1; i >= 0; i--) begin
      if (board.accepted_list[i].tag == tag) begin
        return board.accepted_list[i].accept_cycle;
      end
    end
    return -1;
  endfunction

  task automatic plru_step(int set, bit hit_first, int spacing);
    logic [7:0] first_tag;
    logic [7:0] second_tag;
    longint distance;
    int filler_set;

    // each step starts behind the write slot of the step before
    wait_sent();
    wait_cycles(6);

    if (hit_first) begin
      bit found;
      logic [45:0] line;
      line = board.sets[set].line_at(plru_victim(board.sets[set].plru, 8'hff), found);
      if (!found) begin
        fail($sformatf("set %0d has no line in the way that its pseudo-LRU points at", set));
        return;
      end
      send_tagged(OP_READ_ONCE, 15, line, first_tag);
    end else begin
      send_tagged(OP_READ_SHARED, set % AGENTS, pool_line(set, plru_line_index[set]), first_tag);
      plru_line_index[set]++;
    end
    filler_set = (set + SETS / 2) % SETS;
    for (int k = 1; k < spacing; k++) begin
      send(OP_READ_ONCE, 15, pool_line(filler_set, 100 + k));
    end
    send_tagged(OP_READ_SHARED, (set + 1) % AGENTS, pool_line(set, plru_line_index[set]), second_tag);
    plru_line_index[set]++;
    wait_sent();
    wait_cycles(2);

    distance = accept_of(second_tag) - accept_of(first_tag);
    note($sformatf("set %0d: first hit %0d, second taken %0d cycles behind", set, hit_first, distance));
    if (distance != spacing) begin
      fail($sformatf("set %0d: the second lookup was taken %0d cycles behind the first, not %0d", set, distance, spacing));
    end
  endtask

  task automatic test_plru_spacing();
    int exact_before;
    int misses;
    start_up();
    round_trip_min = 4;
    round_trip_max = 4;
    grant_delay_min = 1;
    grant_delay_max = 1;
    ack_delay_max = 0;
    credit_delay_max = 0;

    // eight shared lines in every set, in way order
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        send(OP_READ_SHARED, (set + way) % AGENTS, pool_line(set, way));
      end
    end
    drain("pseudo-LRU spacing fill");
    for (int set = 0; set < SETS; set++) begin
      plru_line_index[set] = WAYS;
    end

    // Four cycles apart the second lookup takes the bits from the set's registers, and one to
    // three apart from the bypass. A miss taken four cycles behind a miss enters I1 a cycle
    // later, after the first one's write slot.
    exact_before = board.exact_victims;
    misses = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int set = 0; set < SETS; set++) begin
        bit hit_first;
        int spacing;
        hit_first = pass % 2 == 0;
        spacing = (pass < 2) ? 4 : 1 + ((pass == 2) ? set : set / 3) % 3;
        plru_step(set, hit_first, spacing);
        misses += hit_first ? 1 : 2;
      end
      drain($sformatf("pseudo-LRU spacing pass %0d", pass));
    end
    if (board.exact_victims - exact_before != misses) begin
      fail($sformatf("the model named %0d of the %0d victims of the pseudo-LRU spacing steps", board.exact_victims - exact_before, misses));
    end
    check_registers("pseudo-LRU spacing");
  endtask

  // credits withheld on one port while the others flow
  // more snoops wait for the port than its lanes hold credits, so a lane that still holds one
  // has failed to send
  task automatic check_credits_spent(int port);
    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      count = lane_counts(port, lane).held;
      if (count != 0) begin
        fail($sformatf("port %0d lane %0d kept %0d credits while snoops for the port waited", port, lane, count));
      end
    end
  endtask

  // a lane's counts as its link partner mirrors them
  typedef struct {
    int held;
    int in_flight;
    int taken;
    int peak;
  } lane_count_t;

  function automatic lane_count_t lane_counts(int port, int lane);
    lane_count_t counts;
    case (port)
      0: counts = '{u_partner0.credits_held[lane], u_partner0.in_flight[lane], u_partner0.snoops_taken[lane], u_partner0.peak_in_flight[lane]};
      1: counts = '{u_partner1.credits_held[lane], u_partner1.in_flight[lane], u_partner1.snoops_taken[lane], u_partner1.peak_in_flight[lane]};
      2: counts = '{u_partner2.credits_held[lane], u_partner2.in_flight[lane], u_partner2.snoops_taken[lane], u_partner2.peak_in_flight[lane]};
      default: counts = '{u_partner3.credits_held[lane], u_partner3.in_flight[lane], u_partner3.snoops_taken[lane], u_partner3.peak_in_flight[lane]};
    endcase
    return counts;
  endfunction

  function automatic void clear_peak(int port);
    for (int lane = 0; lane < LANES; lane++) begin
      case (port)
        0: u_partner0.peak_in_flight[lane] = u_partner0.in_flight[lane];
        1: u_partner1.peak_in_flight[lane] = u_partner1.in_flight[lane];
        2: u_partner2.peak_in_flight[lane] = u_partner2.in_flight[lane];
        default: u_partner3.peak_in_flight[lane] = u_partner3.in_flight[lane];
      endcase
    end
  endfunction

  // Intake keeps two entries free, so a queue of every entry but two has one set for each
  // request entry, and each set takes two lines of each port.
  localparam int QUEUE_SETS = TRACKER_ENTRIES - 2;
  localparam int OWNED_QUEUE_SET = QUEUE_SETS + 8;
  localparam int BROAD_SET = 100;

  // Completions are held while requests fill the tracker from entry 0, so that the request
  // sent k-th takes entry k. Entries up to first and every gap-th entry above it are hits
  // without snoops, and the rest wait for a held snoop response, so that once the completion
  // queue is full the done entries pair up in age order with held entries between them.
  localparam int PAIR_SET = 200;
  localparam int PAIR_FIRST = 2;
  localparam int PAIR_GAPS = 6;
  localparam int PAIR_FAST_AGENT = 6;
  localparam int PAIR_SLOW_AGENT = 9;
  localparam int PAIR_OTHER_AGENT = 13;

  function automatic logic [45:0] pair_line(int entry, int kind);
    return pool_line(PAIR_SET + entry, kind);
  endfunction

  task automatic completion_pair_round(int first, int gap);
    logic [7:0] tags[$];
    sf_request requests[$];
    bit fast[$];
    int last;
    int done_entries;
    last = TRACKER_ENTRIES - 3;
    cpl_hold = 1;
    response_hold[PAIR_SLOW_AGENT] = 1;
    response_hold[PAIR_OTHER_AGENT] = 1;
    for (int e = 0; e <= last; e++) begin
      logic [7:0] tag;
      logic [1:0] state;
      logic [15:0] presence;
      fast.push_back(e <= first || (e - first) % gap == 0);
      if (fast[e]) begin
        send_tagged(OP_READ_SHARED, PAIR_FAST_AGENT, pair_line(e, 1), tag);
      end else begin
        void'(board.present(pair_line(e, 0), state, presence));
        send_tagged(OP_READ_UNIQUE, presence[PAIR_SLOW_AGENT] ? PAIR_OTHER_AGENT : PAIR_SLOW_AGENT, pair_line(e, 0), tag);
      end
      tags.push_back(tag);
    end
    wait_sent();
    wait_cycles(40);
    foreach (tags[e]) begin
      requests.push_back(null);
      for (int i = board.accepted_list.size() - 1; i >= 0 && requests[e] == null; i--) begin
        if (board.accepted_list[i].tag == tags[e]) begin
          requests[e] = board.accepted_list[i];
        end
      end
    end
    cpl_hold = 0;
    wait_cycles(40);
    drain($sformatf("completion pair, first %0d, gap %0d", first, gap));

    // every request in its entry, or the round paired other entries
    done_entries = 0;
    foreach (requests[e]) begin
      sf_request request;
      request = requests[e];
      if (request == null || request.entry != e) begin
        fail($sformatf("completion pair round (first %0d, gap %0d): the request sent for entry %0d took entry %0d", first, gap, e, (request == null) ? -1 : request.entry));
      end else if (fast[e] && request.snoops.size() != 0) begin
        fail($sformatf("completion pair round (first %0d, gap %0d): the hit in entry %0d snooped", first, gap, e));
      end
      done_entries += int'(fast[e]);
    end
    note($sformatf("completion pair round, first %0d, gap %0d: %0d done entries", first, gap, done_entries));
  endtask

  // A high entry allocated ahead of a low one: entries up to low are taken first and freed,
  // so that the later request for low is younger than every entry above it. Three entries
  // below high fill the completion queue, and high then waits done until low is done too.
  localparam int REVERSE_FREED_AGENT = 9;
  localparam int REVERSE_REST_AGENT = 10;
  localparam int REVERSE_FILL_AGENT = 13;
  localparam int REVERSE_HIGH_AGENT = 14;
  localparam int REVERSE_REQUESTER = 1;

  function automatic logic [45:0] reverse_line(int entry, int agent);
    case (agent)
      REVERSE_FREED_AGENT: return pool_line(PAIR_SET + entry, 2);
      REVERSE_REST_AGENT: return pool_line(PAIR_SET + entry, 3);
      REVERSE_FILL_AGENT: return pool_line(PAIR_SET + entry, 4);
      default: return pool_line(PAIR_SET + entry, 5);
    endcase
  endfunction

  task automatic send_for_entry(int entry, int agent, inout logic [7:0] tags[$]);
    logic [7:0] tag;
    if (agent == PAIR_FAST_AGENT) begin
      send_tagged(OP_READ_SHARED, PAIR_FAST_AGENT, pair_line(entry, 1), tag);
    end else begin
      send_tagged(OP_READ_ONCE, REVERSE_REQUESTER, reverse_line(entry, agent), tag);
    end
    wait_sent();
    tags.push_back(tag);
  endtask

  function automatic sf_request accepted_request(logic [7:0] tag);
    for (int i = board.accepted_list.size() - 1; i >= 0; i--) begin
      if (board.accepted_list[i].tag == tag) begin
        return board.accepted_list[i];
      end
    end
    return null;
  endfunction

  task automatic reverse_pair_round(int high, int low);
    logic [7:0] freed_tags[$];
    logic [7:0] tags[$];
    sf_request freed[$];
    sf_request requests[$];
    int expected[$];
    int waited;
    cpl_hold = 0;
    response_hold[REVERSE_FREED_AGENT] = 1;
    response_hold[REVERSE_REST_AGENT] = 1;
    response_hold[REVERSE_FILL_AGENT] = 1;
    response_hold[REVERSE_HIGH_AGENT] = 1;

    // entries 0 to high in order, then the low ones freed
    for (int e = 0; e <= high; e++) begin
      if (e <= low) begin
        send_for_entry(e, REVERSE_FREED_AGENT, freed_tags);
      end else begin
        if (e == high) begin
          send_for_entry(e, REVERSE_HIGH_AGENT, tags);
        end else if (e >= high - 3) begin
          send_for_entry(e, REVERSE_FILL_AGENT, tags);
        end else begin
          send_for_entry(e, REVERSE_REST_AGENT, tags);
        end
        expected.push_back(e);
      end
    end
    wait_cycles(20);
    foreach (freed_tags[i]) begin
      freed.push_back(accepted_request(freed_tags[i]));
    end
    response_hold[REVERSE_FREED_AGENT] = 0;
    waited = 0;
    foreach (freed[i]) begin
      while (freed[i] != null && !freed[i].acked && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
    end
    wait_cycles(8);
    response_hold[REVERSE_FREED_AGENT] = 1;

    // fill the completion queue, then high done, then low done
    cpl_hold = 1;
    response_hold[REVERSE_FILL_AGENT] = 0;
    wait_cycles(40);
    response_hold[REVERSE_HIGH_AGENT] = 0;
    wait_cycles(40);
    for (int e = 0; e <= low; e++) begin
      send_for_entry(e, (e == low) ? PAIR_FAST_AGENT : REVERSE_FREED_AGENT, tags);
      expected.push_back(e);
    end
    wait_cycles(40);
    foreach (tags[i]) begin
      requests.push_back(accepted_request(tags[i]));
    end
    cpl_hold = 0;
    wait_cycles(40);
    drain($sformatf("reverse completion pair, high %0d, low %0d", high, low));

    foreach (freed[i]) begin
      if (freed[i] == null || freed[i].entry != i) begin
        fail($sformatf("reverse completion pair round (high %0d, low %0d): the first request sent for entry %0d took entry %0d", high, low, i, (freed[i] == null) ? -1 : freed[i].entry));
      end
    end
    foreach (requests[i]) begin
      if (requests[i] == null || requests[i].entry != expected[i]) begin
        fail($sformatf("reverse completion pair round (high %0d, low %0d): the request sent for entry %0d took entry %0d", high, low, expected[i], (requests[i] == null) ? -1 : requests[i].entry));
      end
    end
  endtask

  // CREDIT_LIMIT lowered on one port while its lanes hold every credit, and raised again
  localparam int LIMIT_PORT = 2;
  localparam int LIMIT_SNOOPS = 20;
  localparam int LIMIT_WAIT_CYCLES = 600;
  localparam int LOWERED_SET = 182;
  localparam int STOPPED_SET = 248;

  // lines held unique by the agents of one port, one agent per line in turn
  task automatic own_lines(logic [45:0] lines[$], int port);
    foreach (lines[i]) begin
      send(OP_READ_UNIQUE, 4 * port + i % AGENTS_PER_PORT, lines[i]);
    end
    wait_idle("lines owned", 4000);
  endtask

  // one SNP_INVALIDATE to each line's owner on the port, for a requester on the next port
  task automatic take_lines(logic [45:0] lines[$], int port, inout logic [7:0] tags[$]);
    foreach (lines[i]) begin
      logic [7:0] tag;
      send_tagged(OP_READ_UNIQUE, 4 * ((port + 1) % PORTS) + i % AGENTS_PER_PORT, lines[i], tag);
      tags.push_back(tag);
    end
    wait_sent();
  endtask

  // With returns withheld and more snoops waiting than the port's lanes hold credits, each
  // lane sends exactly the credits that it holds, so a credit lost in the slice shows here.
  task automatic check_lane_credits(int port, logic [45:0] lines[$], string where);
    lane_count_t initial_counts[LANES];
    logic [7:0] tags[$];
    own_lines(lines, port);
    for (int lane = 0; lane < LANES; lane++) begin
      initial_counts[lane] = lane_counts(port, lane);
      if (initial_counts[lane].held != u_partner0.BUFFERS || initial_counts[lane].in_flight != 0) begin
        fail($sformatf("%s: port %0d lane %0d holds %0d credits with %0d snoops in flight when idle", where, port, lane, initial_counts[lane].held, initial_counts[lane].in_flight));
      end
    end
    credit_withhold[port] = 1;
    take_lines(lines, port, tags);
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      int sent;
      sent = lane_counts(port, lane).taken - initial_counts[lane].taken;
      if (sent != initial_counts[lane].held) begin
        fail($sformatf("%s: port %0d lane %0d sent %0d snoops on its %0d credits", where, port, lane, sent, initial_counts[lane].held));
      end
    end
    credit_withhold[port] = 0;
    drain(where);
  endtask

  // from 8 to 2 and back on both lanes of the port: single snoops, each paid back at once,
  // then a burst that the limit holds to two in flight
  task automatic credit_limit_lowered();
    logic [45:0] lines[$];
    logic [7:0] tags[$];
    logic [31:0] lowered;
    lane_count_t counts;
    int peak;
    for (int i = 0; i < LIMIT_SNOOPS; i++) begin
      lines.push_back(pool_line(LOWERED_SET + i % 8, i / 8));
    end
    lowered = CREDIT_LIMIT_RESET;
    lowered[8 * LIMIT_PORT +: 8] = 8'h22;
    own_lines(lines, LIMIT_PORT);
    axi_write(ADDR_CREDIT_LIMIT, lowered, 4'hf, 2'b00);
    for (int i = 0; i < 8; i++) begin
      take_lines(lines[i:i], LIMIT_PORT, tags);
      wait_idle("credit limit 2, single snoops", 2000);
    end
    clear_peak(LIMIT_PORT);
    take_lines(lines[8:LIMIT_SNOOPS - 1], LIMIT_PORT, tags);
    drain("credit limit 2, burst");
    peak = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      counts = lane_counts(LIMIT_PORT, lane);
      peak = (counts.peak > peak) ? counts.peak : peak;
    end
    if (peak != 2) begin
      fail($sformatf("credit limit 2: at most %0d snoops were in flight on a lane of port %0d in a burst of %0d", peak, LIMIT_PORT, LIMIT_SNOOPS - 8));
    end
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    check_lane_credits(LIMIT_PORT, lines, "credit limit 8 to 2 to 8");
  endtask

  // Limit 0 stops the port's lanes while they hold every credit. Its snoops wait, the other
  // ports go on, and every request completes once the limit is raised again.
  task automatic credit_limit_stopped();
    logic [45:0] lines[$];
    logic [45:0] others[$];
    logic [7:0] tags[$];
    logic [7:0] other_tags[$];
    logic [31:0] stopped;
    lane_count_t initial_counts[LANES];
    int open;
    for (int i = 0; i < LIMIT_SNOOPS; i++) begin
      lines.push_back(pool_line(STOPPED_SET + i % 8, i / 8));
    end
    for (int i = 0; i < 4; i++) begin
      others.push_back(pool_line(STOPPED_SET + i, 3));
    end
    stopped = CREDIT_LIMIT_RESET;
    stopped[8 * LIMIT_PORT +: 8] = 8'h00;
    own_lines(lines, LIMIT_PORT);
    own_lines(others, LIMIT_PORT - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      initial_counts[lane] = lane_counts(LIMIT_PORT, lane);
    end
    axi_write(ADDR_CREDIT_LIMIT, stopped, 4'hf, 2'b00);
    take_lines(lines, LIMIT_PORT, tags);
    take_lines(others, LIMIT_PORT - 1, other_tags);
    wait_cycles(LIMIT_WAIT_CYCLES);
    foreach (other_tags[i]) begin
      if (!tag_completed(other_tags[i])) begin
        fail($sformatf("credit limit 0 on port %0d: a request with its snoop on port %0d did not complete", LIMIT_PORT, LIMIT_PORT - 1));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_counts(LIMIT_PORT, lane).taken != initial_counts[lane].taken) begin
        fail($sformatf("credit limit 0 on port %0d: lane %0d sent %0d snoops", LIMIT_PORT, lane, lane_counts(LIMIT_PORT, lane).taken - initial_counts[lane].taken));
      end
    end
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    wait_cycles(LIMIT_WAIT_CYCLES);
    open = 0;
    foreach (tags[i]) begin
      open += int'(!tag_completed(tags[i]));
    end
    if (open != 0) begin
      fail($sformatf("credit limit 0 on port %0d: %0d of %0d requests did not complete after the limit was raised", LIMIT_PORT, open, LIMIT_SNOOPS));
    end
    drain("credit limit 0");
    check_lane_credits(LIMIT_PORT, lines, "credit limit 8 to 0 to 8");
  endtask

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
      for (int i = 0; i < 2 * QUEUE_SETS; i++) begin
        send(OP_READ_SHARED, 4 * port + i % 4, pool_line(i % QUEUE_SETS, port + PORTS * (i / QUEUE_SETS)));
        if (i % 3 == 0) begin
          send(OP_READ_SHARED, 4 * port + (i + 1) % 4, pool_line(i % QUEUE_SETS, port + PORTS * (i / QUEUE_SETS)));
        end
      end
      wait_idle("deep queue setup", 4000);
      credit_withhold[port] = 1;
      for (int i = 0; i < 2 * QUEUE_SETS; i++) begin
        send(OP_READ_UNIQUE, requester, pool_line(i % QUEUE_SETS, port + PORTS * (i / QUEUE_SETS)));
      end
      wait_cycles(150);
      if (board.by_tag.num() < TRACKER_ENTRIES - 4) begin
        fail($sformatf("only %0d requests waited for snoops on port %0d", board.by_tag.num(), port));
      end
      check_credits_spent(port);
      credit_withhold[port] = 0;
      drain($sformatf("deep queue on port %0d", port));
    end

    // the same with SNP_TO_SHARED and SNP_ONCE to owners on the withheld port, so that the
    // waiting snoops take their opcode from the tracker entry
    for (int port = 0; port < PORTS; port++) begin
      int requester;
      requester = 4 * ((port + 1) % PORTS) + 1;
      for (int i = 0; i < 2 * QUEUE_SETS; i++) begin
        send(OP_READ_UNIQUE, 4 * port + i % 4, pool_line(OWNED_QUEUE_SET + i % QUEUE_SETS, port + PORTS * (i / QUEUE_SETS)));
      end
      wait_idle("owned queue setup", 4000);
      credit_withhold[port] = 1;
      for (int i = 0; i < 2 * QUEUE_SETS; i++) begin
        send((i % 2 == 0) ? OP_READ_SHARED : OP_READ_ONCE, requester, pool_line(OWNED_QUEUE_SET + i % QUEUE_SETS, port + PORTS * (i / QUEUE_SETS)));
      end
      wait_cycles(150);
      if (board.by_tag.num() < TRACKER_ENTRIES - 4) begin
        fail($sformatf("only %0d requests waited for owner snoops on port %0d", board.by_tag.num(), port));
      end
      check_credits_spent(port);
      credit_withhold[port] = 0;
      drain($sformatf("owned queue on port %0d", port));
    end

    // every tracker entry collects responses on every port and lane while one agent of each
    // port answers last, first as request entries and then as victim entries
    round_trip_min = 4;
    round_trip_max = 40;
    for (int batch = 0; batch < 4; batch++) begin
      int requester;
      requester = 4 * batch + (batch + 1) % 4;
      for (int agent = 0; agent < AGENTS; agent++) begin
        for (int i = 0; i < QUEUE_SETS; i++) begin
          if (agent != requester) begin
            send(OP_READ_SHARED, agent, pool_line(BROAD_SET + i, batch));
          end
        end
      end
      for (int agent = 0; agent < AGENTS; agent++) begin
        for (int i = 0; i < WAYS; i++) begin
          send(OP_READ_SHARED, agent, pool_line(BROAD_SET + QUEUE_SETS + batch, i));
        end
      end
      wait_idle("broad sharers setup", 8000);
      for (int port = 0; port < PORTS; port++) begin
        response_hold[4 * port + batch] = 1;
      end
      for (int i = 0; i < QUEUE_SETS; i++) begin
        send(OP_READ_UNIQUE, requester, pool_line(BROAD_SET + i, batch));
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
      send(OP_READ_SHARED, requester, pool_line(BROAD_SET + QUEUE_SETS + batch, WAYS));
      send(OP_READ_SHARED, requester, pool_line(BROAD_SET + QUEUE_SETS + batch, WAYS + 1));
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

    // a response of the reserved kind for a pending bit clears nothing, so each entry still
    // waits for its own response and takes it without a LOST_RESPONSE record
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < 8; i++) begin
        send(OP_READ_SHARED, 4 * port + i % 4, pool_line(190 + i, port));
      end
      wait_idle("reserved kind setup", 4000);
      for (int a = 0; a < AGENTS_PER_PORT; a++) begin
        response_hold[4 * port + a] = 1;
      end
      for (int i = 0; i < 8; i++) begin
        send(OP_READ_UNIQUE, 4 * ((port + 1) % PORTS), pool_line(190 + i, port));
      end
      wait_sent();
      wait_cycles(40);
      send_reserved_responses(port);
      wait_cycles(20);
      drain($sformatf("reserved kind on port %0d", port));
    end

    // completion pick between two done entries with held entries between them, at
    // every offset for gaps of two to six entries and from one start for longer gaps
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      send(OP_READ_SHARED, PAIR_SLOW_AGENT, pair_line(e, 0));
      send(OP_READ_SHARED, PAIR_FAST_AGENT, pair_line(e, 1));
    end
    wait_idle("completion pair setup", 4000);
    for (int gap = 2; gap <= PAIR_GAPS; gap++) begin
      for (int offset = 0; offset < gap; offset++) begin
        completion_pair_round(PAIR_FIRST + offset, gap);
      end
    end
    for (int gap = PAIR_GAPS + 2; PAIR_FIRST + gap <= TRACKER_ENTRIES - 3; gap += 5) begin
      completion_pair_round(PAIR_FIRST, gap);
    end

    // the same with the older entry of the pair above the younger
    for (int e = 0; e < TRACKER_ENTRIES - 2; e++) begin
      send(OP_READ_UNIQUE, REVERSE_FREED_AGENT, reverse_line(e, REVERSE_FREED_AGENT));
      send(OP_READ_UNIQUE, REVERSE_REST_AGENT, reverse_line(e, REVERSE_REST_AGENT));
      send(OP_READ_UNIQUE, REVERSE_FILL_AGENT, reverse_line(e, REVERSE_FILL_AGENT));
      send(OP_READ_UNIQUE, REVERSE_HIGH_AGENT, reverse_line(e, REVERSE_HIGH_AGENT));
    end
    wait_idle("reverse completion pair setup", 8000);
    for (int low = 0; low < 6; low++) begin
      reverse_pair_round(TRACKER_ENTRIES - 10, low);
    end
    for (int high = TRACKER_ENTRIES - 3; high >= 7; high -= 7) begin
      if (high != TRACKER_ENTRIES - 10) begin
        reverse_pair_round(high, 1);
      end
    end

    // CREDIT_LIMIT lowered under waiting snoops and raised again
    credit_limit_lowered();
    credit_limit_stopped();

    random_traffic(lines, 100, 0);
    drain("credits after overflow");
    check_registers("credits");
  endtask

  // a queued request taken and completed
  task automatic wait_completed(logic [7:0] tag, string where);
    int waited;
    wait_sent();
    waited = 0;
    while (!tag_completed(tag)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: tag %0d did not complete", where, tag));
        return;
      end
    end
  endtask

  // poison and clear of every set in turn
  // One set at a time is poisoned, so its POISON word shows that set alone. The eight sets one
  // address bit away are looked up while it is poisoned, and the set itself after its clear.
  task automatic test_poison_every_set();
    logic [31:0] value;
    logic [7:0] tag;
    start_up();
    write_ctrl(1, 1);
    for (int set = 0; set < SETS; set++) begin
      // two flips in the first line of the set, found by the next lookup
      inject(set % 64, 1);
      send_tagged(OP_READ_SHARED, set % AGENTS, pool_line(set, 0), tag);
      wait_completed(tag, "poison write");
      send_tagged(OP_READ_SHARED, (set + 1) % AGENTS, pool_line(set, 1), tag);
      wait_completed(tag, "poisoning lookup");

      // the neighbours are not poisoned
      for (int b = 0; b < SET_BITS; b++) begin
        send(OP_READ_ONCE, 14, pool_line(set ^ (1 << b), 2));
      end
      axi_read(12'(ADDR_POISON_BASE + 4 * (set / 32)), board.poison_word(set / 32), '1, 2'b00, value);

      // cleared, the set completes normally again
      board.flush_set(set);
      axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
      board.clear_poison(set);
      send(OP_READ_ONCE, 15, pool_line(set, 0));
    end
    drain("poison of every set");
    check_registers("poison of every set");
  endtask

  // error injection, poison and its clearing
  task automatic inject(int bit_index, bit double_flip);
    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(bit_index), double_flip, 1'b1}, 4'hf, 2'b00);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int set;
    start_up();
    check_ctrl();
    write_ctrl(1, 1);

    // a single flip at every codeword bit of every way, corrected and reported
    for (int way = 0; way < WAYS; way++) begin
      int extra_agent;
      set = 200 + way;
      fill_set_serial(set, WAYS, way);
      extra_agent = (2 * way + 1) % AGENTS;
      for (int k = 0; k < 64; k++) begin
        int position;
        position = (k + 56) % 64;
        if (way == 3 && k == 8) begin
          write_ctrl(1, 0);
        end
        inject(position, 0);
        if (k < 8) begin
          axi_read(ADDR_STATUS, 32'h0000_4001, 32'h0000_4001, 2'b00, value);
        end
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

    // a lookup one to three cycles behind the one that poisons its set finds the set poisoned,
    // so only the first is counted and reported
    begin
      bit distance_seen[4];
      for (int gap = 0; gap < 4; gap++) begin
        longint first_accept;
        set = 240 + gap;
        fill_set_serial(set, 3, gap);
        inject(30 + gap, 1);
        send(OP_READ_SHARED, 9, pool_line(set, 0));
        wait_idle("double error write", 2000);
        first_accept = board.requests_accepted;
        send(OP_READ_ONCE, 10, pool_line(set, 1));
        wait_cycles(gap);
        send(OP_READ_ONCE, 11, pool_line(set, 2));
        wait_idle("poisoned behind", 2000);
        if (board.requests_accepted == first_accept + 2) begin
          longint distance;
          distance = board.accept_log[first_accept + 1] - board.accept_log[first_accept];
          if (distance >= 1 && distance <= 3) begin
            distance_seen[distance] = 1;
          end
        end
        board.flush_set(set);
        axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
        board.clear_poison(set);
        drain("poisoned behind");
      end
      for (int distance = 1; distance <= 3; distance++) begin
        if (!distance_seen[distance]) begin
          fail($sformatf("no lookup followed the poisoning lookup of its set %0d cycles behind", distance));
        end
      end
    end
    check_registers("poisoned behind");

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
    uncorrected_mask_errors();
  endtask

  task automatic clear_set(int set);
    board.flush_set(set);
    axi_write(ADDR_POISON_CLEAR, 32'(set), 4'hf, 2'b00);
    board.clear_poison(set);
  endtask

  // two flips written into way 0 of an empty set, found by the next lookup of the set
  task automatic write_double_error(int set, int position);
    inject(position, 1);
    send(OP_READ_SHARED, 2, pool_line(set, 0));
    wait_idle("double error write", 2000);
  endtask

  task automatic wait_accepted(longint count, string where);
    int waited;
    waited = 0;
    while (board.requests_accepted < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: the request was not accepted", where));
        return;
      end
    end
  endtask

  task automatic uncorrected_mask_errors();
    logic [31:0] value;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    longint masked_before;
    longint received_before;
    int set;

    // CORRECTED records follow corrected_report_enable with the mask set and clear
    for (int round = 0; round < 4; round++) begin
      set = 170 + round;
      write_ctrl(1, round < 2, round % 2);
      check_ctrl();
      fill_set_serial(set, 2, round);
      for (int k = 0; k < 4; k++) begin
        inject(int'($urandom_range(63)), 0);
        send((k % 2 == 0) ? OP_READ_SHARED : OP_EVICT, 9, pool_line(set, 0));
        wait_idle("single error write", 2000);
        send(OP_READ_ONCE, 14, pool_line(set, 1));
        wait_idle("single error read", 2000);
      end
    end
    check_registers("single errors and the mask");

    // a double-bit error with the mask set poisons the set and counts, but no record leaves
    // and none is counted as dropped
    write_ctrl(1, 1, 1);
    set = 174;
    write_double_error(set, 11);
    wait_records("masked double error");
    axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
    masked_before = board.records_masked;
    received_before = board.records_received;
    send(OP_READ_ONCE, 3, pool_line(set, 1));
    wait_idle("masked double error", 2000);
    send(OP_READ_UNIQUE, 5, pool_line(set, 2));
    wait_idle("masked double error", 2000);
    wait_cycles(60);
    if (board.records_masked != masked_before + 1) begin
      fail("the double-bit error under the mask was not found by the model");
    end
    if (board.records_received != received_before) begin
      fail($sformatf("%0d RAS records left while the only error found was masked", board.records_received - received_before));
    end
    axi_read(ADDR_RAS_DROPPED, dropped_before, '1, 2'b00, value);
    check_registers("masked double error");
    clear_set(set);

    // a release 2.0 handler that stops CORRECTED records writes the whole word 0x00000001,
    // which clears the mask, so a double-bit error is reported as before
    axi_write(ADDR_CTRL, 32'h0000_0001, 4'hf, 2'b00);
    board.ctrl_event_enable = 1;
    board.ctrl_corrected_report_enable = 0;
    board.ctrl_uncorrected_report_mask = 0;
    check_ctrl();
    set = 175;
    write_double_error(set, 50);
    masked_before = board.records_masked;
    send(OP_READ_ONCE, 3, pool_line(set, 1));
    wait_idle("double error after a release 2.0 write", 2000);
    if (board.records_masked != masked_before) begin
      fail("the model masked an UNCORRECTED record after CTRL was written with bit 2 clear");
    end
    check_registers("double error after a release 2.0 write");
    clear_set(set);

    // A masked record takes no place in the priority: a stray acknowledgement is raised in
    // the same cycle as the lookup's record at one of the offsets. Unmasked, the UNCORRECTED
    // record drops the PROTOCOL record there.
    for (int masked = 0; masked < 2; masked++) begin
      write_ctrl(1, 1, masked);
      wait_records("record priority");
      axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
      for (int offset = 2; offset <= 8; offset++) begin
        longint accepted;
        set = 176 + offset;
        write_double_error(set, 20 + offset);
        accepted = board.requests_accepted;
        send(OP_READ_ONCE, 3, pool_line(set, 1));
        wait_accepted(accepted + 1, "record priority");

        // pushed after edge E, sampled at edge E + 1
        wait_cycles(int'(board.accept_log[accepted] + offset - 2 - cycle));
        @(posedge clk_core);
        stray_acks.push_back((masked ? 0 : STRAY_DROPPED) | offset);
        wait_idle("record priority", 2000);
        clear_set(set);
      end
      wait_records("record priority");
      axi_read_raw(ADDR_RAS_DROPPED, dropped_after);
      if (masked && dropped_after != dropped_before) begin
        fail($sformatf("RAS_DROPPED rose by %0d when stray acknowledgements met masked UNCORRECTED records", dropped_after - dropped_before));
      end
      if (!masked && dropped_after == dropped_before) begin
        fail("no stray acknowledgement was raised in the cycle of an UNCORRECTED record");
      end
      check_registers("record priority");
    end

    // A record raised while the clk_div4 domain is in reset is dropped and counted, unless
    // it is masked.
    for (int masked = 0; masked < 2; masked++) begin
      write_ctrl(1, 1, masked);
      set = 190 + masked;
      write_double_error(set, 5 + masked);
      wait_records("double error in a RAS reset");
      axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
      rst_div4_n = 0;
      wait_cycles(DIV4_RESET_MIN);
      send(OP_READ_ONCE, 3, pool_line(set, 1));
      wait_idle("double error in a RAS reset", 2000);
      rst_div4_n = 1;
      wait_cycles(40);
      axi_read(ADDR_RAS_DROPPED, dropped_before + (masked ? 0 : 1), '1, 2'b00, value);
      check_registers("double error in a RAS reset");
      clear_set(set);
    end

    // nor while the core queue is full: twelve stray acknowledgements fill both queues, and
    // the one after the masked error is dropped
    write_ctrl(1, 1, 1);
    set = 192;
    write_double_error(set, 60);
    wait_records("masked double error with full queues");
    axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
    ras_ready_percent = 0;
    wait_cycles(8);
    for (int k = 0; k < 12; k++) begin
      @(posedge clk_core);
      stray_acks.push_back(16 + k);
      wait_cycles(8);
    end
    send(OP_READ_ONCE, 3, pool_line(set, 1));
    wait_idle("masked double error with full queues", 2000);
    @(posedge clk_core);
    stray_acks.push_back(STRAY_DROPPED | 28);
    wait_cycles(8);
    ras_ready_percent = 100;
    wait_records("masked double error with full queues");
    axi_read(ADDR_RAS_DROPPED, dropped_before + 1, '1, 2'b00, value);
    check_registers("masked double error with full queues");
    clear_set(set);

    write_ctrl(1, 1);
    drain("report mask");
    check_registers("report mask");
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
    command.address = ADDR_CTRL;
    command.expected = board.ctrl_value();
    command.compare_mask = '1;
    command.expected_response = 2'b00;
    command.check = 1;
    axi_queue.push_back(command);
    command = new();
    command.write = 0;
    command.address = ADDR_ID;
    command.expected = ID_VALUE;
    command.compare_mask = '1;
    command.expected_response = 2'b00;
    command.check = 1;
    axi_queue.push_back(command);
  endfunction

  // rst_div2_n alone, sampled low at the next edge
  function automatic void expect_link_fatal();
    link_fatal = 1;
    fatal_cycle = cycle;
    board.at(cycle + 1);
    board.expect_record(ras_record(RAS_LINK_FATAL, 0, 0, 8'h00, 8'h00));
    board.ctrl_reset();
    board.credit_limit_reset();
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
      expect_link_fatal();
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

  // an entry number that names no entry at either size
  localparam int NO_ENTRY = 48;
  localparam int SWEEP_ACK_FIRST = SWEEP_CYCLES - 2;

  function automatic bit record_waiting(logic [31:0] data);
    foreach (board.expected_records[i]) begin
      if (board.expected_records[i].data == data) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a record that was dropped, and counted as such
  function automatic void forget_record(logic [31:0] data);
    foreach (board.expected_records[i]) begin
      if (board.expected_records[i].data == data) begin
        board.expected_records.delete(i);
        return;
      end
    end
  endfunction

  // Two records that may be raised in one cycle, first ahead of second in the interface's
  // order. The first always leaves. The second leaves too, or else it was raised together
  // with the first and is dropped and counted in RAS_DROPPED.
  task automatic check_record_pair(string where, logic [31:0] first, logic [31:0] second, logic [31:0] dropped_before, output bit together);
    logic [31:0] dropped_after;
    int waited;
    waited = 0;
    while ((record_waiting(first) || record_waiting(second)) && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(40);
    axi_read_raw(ADDR_RAS_DROPPED, dropped_after);
    together = record_waiting(second);
    if (together) begin
      forget_record(second);
    end
    if (record_waiting(first)) begin
      if (together) begin
        fail($sformatf("%s: neither RAS record %h nor %h left", where, first, second));
      end else begin
        fail($sformatf("%s: RAS record %h was dropped and %h, later in the order, left", where, first, second));
      end
      forget_record(first);
    end else if (dropped_after - dropped_before != 32'(together)) begin
      fail($sformatf("%s: RAS_DROPPED rose by %0d with %0d of the two records sent", where, dropped_after - dropped_before, together ? 1 : 2));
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
      sf_record init_done;
      bit together;
      write_ctrl(1, 1, 1);
      write_inject_fields(63 - offset);
      reset_in_traffic(1, 0, 0, CORE_RESET_MIN, offset, lines);
      // a request waits from the first cycle after the release
      accepted_before = board.requests_accepted;
      send(OP_READ_SHARED, offset, lines[offset]);
      write_ctrl_after_reset();
      init_done = board.expected_records[$];
      init_done.may_drop = 1;

      // a stray acknowledgement sampled at R+254 to R+257, whose record meets INIT_DONE at R+256
      wait_cycles(int'(release_edge + SWEEP_ACK_FIRST + offset - 2 - cycle));
      @(posedge clk_core);
      stray_acks.push_back(NO_ENTRY);
      wait_ready(200);
      wait_cycles(4);
      check_first_accept(accepted_before, $sformatf("core reset %0d", offset));
      check_record_pair($sformatf("acknowledgement at R+%0d", SWEEP_ACK_FIRST + offset),
                        protocol_record(PROTOCOL_STRAY_ACK, 0, 0, NO_ENTRY), init_done.data, 0, together);
      if (together != (SWEEP_ACK_FIRST + offset == SWEEP_CYCLES)) begin
        fail($sformatf("acknowledgement at R+%0d: the INIT_DONE record was %s", SWEEP_ACK_FIRST + offset, together ? "dropped" : "sent"));
      end
      random_traffic(lines, 80, 0);
      drain($sformatf("core reset %0d", offset));
      check_registers($sformatf("core reset %0d", offset));
    end
  endtask

  // ERR_INJECT bits 7:1 away from their reset value, unarmed, ahead of a reset, so that the
  // check of the registers after it sees the reset clear them
  task automatic write_inject_fields(int bit_index);
    logic [31:0] value;
    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(bit_index), 1'b1, 1'b0}, 4'hf, 2'b00);
    axi_read(ADDR_ERR_INJECT, {24'd0, 6'(bit_index), 1'b1, 1'b0}, '1, 2'b00, value);
  endtask

  task automatic write_ctrl_after_reset();
    // the CTRL write lands during the sweep, so the end of the sweep is reported
    board.ctrl_reset();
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
      // the mask is set, and reads 0 from the first access after the reset
      write_ctrl(0, 1, 1);
      check_ctrl();
      write_inject_fields(62 - 2 * offset);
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

    // a link failure with the tracker and the skid buffer full and completions held, so that
    // the request taken from the skid buffer after the failure waits in the last entry
    begin
      int low_cycles;
      int waited;
      cpl_hold = 1;
      for (int i = 0; i < TRACKER_ENTRIES + 8; i++) begin
        send(OP_READ_SHARED, i % AGENTS, pool_line(100 + i, 0));
      end
      low_cycles = 0;
      waited = 0;
      while (low_cycles < 20 && waited < 400) begin
        @(negedge clk_core);
        low_cycles = ha_req_ready ? 0 : low_cycles + 1;
        waited++;
      end
      if (low_cycles < 20) begin
        fail("the tracker did not fill with completions held");
      end
      write_ctrl(1, 0, 1);
      check_ctrl();
      expect_link_fatal();
      set_resets(1, 0, 1);
      wait_cycles(DIV2_RESET_MIN);
      queue_first_accesses();
      set_resets(1, 1, 1);
      wait_cycles(20);
      cpl_hold = 0;
      wait_cycles(300);
      check_fatal_drained();
      set_resets(0, 0, 0);
      @(posedge clk_core);
      bench_core_reset();
      wait_cycles(CORE_RESET_MIN);
      set_resets(1, 1, 1);
      wait_cycles(SWEEP_CYCLES);
      wait_ready(200);
      random_traffic(lines, 80, 0);
      drain("port reset with a full tracker");
      check_registers("port reset with a full tracker");
    end
  endtask

  // one reserved response for every snoop that the port's partner holds
  task automatic send_reserved_responses(int port);
    sf_snoop held[$];
    case (port)
      0: foreach (u_partner0.responses[i]) held.push_back(u_partner0.responses[i].snoop);
      1: foreach (u_partner1.responses[i]) held.push_back(u_partner1.responses[i].snoop);
      2: foreach (u_partner2.responses[i]) held.push_back(u_partner2.responses[i].snoop);
      default: foreach (u_partner3.responses[i]) held.push_back(u_partner3.responses[i].snoop);
    endcase
    if (held.size() < 8) begin
      fail($sformatf("only %0d snoops held on port %0d", held.size(), port));
    end
    foreach (held[i]) begin
      queue_stray_response(port, int'(held[i].data[47:46]), int'(held[i].data[53:48]), 2'd3);
      wait_cycles(8);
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
      // minimum length in mid-traffic, with the mask kept
      write_ctrl(0, 1, offset % 2);
      reset_in_traffic(0, 0, 1, DIV4_RESET_MIN, offset, lines);
      drain($sformatf("RAS reset %0d", offset));

      // records raised well inside the reset window are dropped and counted
      reset_div4_with_records(offset);
      random_traffic(lines, 40, 0);
      drain($sformatf("RAS reset %0d", offset));

      // a full RAS queue loses its eight records, the core queue keeps its four and offers
      // them from the second clk_div4 edge after R+1, at each phase of the release
      reset_div4_with_full_queues(offset);
      random_traffic(lines, 80, 0);
      drain($sformatf("RAS reset %0d", offset));
      check_registers($sformatf("RAS reset %0d", offset));
    end
  endtask

  task automatic reset_div4_with_full_queues(int offset);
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
    do begin
      @(negedge clk_core);
    end while (!div4_tick);
    wait_cycles(offset);
    rst_div4_n = 0;

    // the full queue is offered until its clearing, at S+6 at the earliest
    for (int edge_index = 0; edge_index <= 5; edge_index++) begin
      @(negedge clk_core);
      if (!ras_valid) begin
        fail($sformatf("ras_valid fell at S+%0d of rst_div4_n, before the RAS unit was cleared", edge_index));
      end
    end
    wait_cycles(DIV4_RESET_MIN - 6);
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
      write_ctrl(0, 1, 1);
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

    // rst_div2_n held past the sweep keeps intake closed until the clk_div2 domain runs
    @(negedge clk_core);
    set_resets(0, 0, 0);
    @(posedge clk_core);
    bench_core_reset();
    wait_cycles(CORE_RESET_MIN);
    set_resets(1, 0, 1);
    wait_cycles(SWEEP_CYCLES + 40);
    set_resets(1, 1, 1);
    wait_ready(40);
    random_traffic(lines, 80, 0);
    drain("clk_div2 reset held past the sweep");
    check_registers("clk_div2 reset held past the sweep");

    // initial grants of port 3 while its CREDIT_LIMIT fields are 0
    grants_under_stopped_limit();
    first_grant_before_stopped_limit();
    grant_taken_as_payback();
  endtask

  // Port 3's lanes at CREDIT_LIMIT 0 from the first register access after a reset, and an
  // initial grant of port 3 taken as a snoop's payback. Requests for lines that agents 12 to
  // 15 own send one SNP_INVALIDATE each on port 3.
  localparam logic [31:0] PORT3_STOPPED = 32'h0088_8888;
  localparam int GRANT_SET = 220;
  localparam int GRANT_WAIT_CYCLES = 800;
  localparam int GRANT_DIV2_HELD = 310;

  function automatic logic [45:0] grant_line(int index);
    return pool_line(GRANT_SET + index % 8, 4 + index / 8);
  endfunction

  // rst_core_n and rst_div2_n together for the minimum length, rst_div2_n released with
  // rst_core_n or left low. Partners answer 6 to 11 cycles after a snoop, return its credit
  // at once, and acknowledgements are sampled 2 cycles after their completions.
  task automatic reset_core_and_div2(int grant_wait, logic div2_n);
    @(negedge clk_core);
    set_resets(0, 0, 1);
    @(posedge clk_core);
    bench_core_reset();
    initial_grant_wait[3] = grant_wait;
    round_trip_min = 6;
    round_trip_max = 11;
    credit_delay_max = 0;
    grant_delay_min = 1;
    grant_delay_max = 1;
    ack_delay_max = 0;
    wait_cycles(CORE_RESET_MIN);
    set_resets(1, div2_n, 1);
  endtask

  // the CREDIT_LIMIT write waits from R as the first register access, and is taken at R+10
  task automatic stop_port3_first(string where);
    sf_axi_command command;
    int waited;
    command = new();
    command.write = 1;
    command.address = ADDR_CREDIT_LIMIT;
    command.data = PORT3_STOPPED;
    command.strobe = 4'hf;
    command.expected_response = 2'b00;
    command.check = 1;
    axi_queue.push_back(command);
    waited = 0;
    while (!command.done && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (!command.done || board.credit_limit_taken != release_edge + 10) begin
      fail($sformatf("%s: the CREDIT_LIMIT write was taken at R+%0d, not R+10", where, board.credit_limit_taken - release_edge));
    end
    wait_ready(SWEEP_CYCLES + 40);
  endtask

  task automatic check_initial_grants(string where, longint first_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_partner3.grant_edges[lane].size() != u_partner3.BUFFERS || u_partner3.grant_edges[lane][0] != first_edge + 2) begin
        fail($sformatf("%s: port 3 lane %0d had %0d initial grants counted, the first not at R+%0d", where, lane, u_partner3.grant_edges[lane].size(), first_edge + 2 - release_edge));
      end
    end
  endtask

  // Port 3's partner grants at R+60 to R+74 while both lanes are at limit 0, below the
  // highest limit since reset, so every grant is held, and a grant beyond 8 is an overflow.
  task automatic grants_under_stopped_limit();
    string where;
    logic [45:0] lines[$];
    logic [7:0] tags[$];
    int completed;
    int waited;
    where = "initial grants at R+60 under CREDIT_LIMIT 0";
    for (int i = 0; i < 12; i++) begin
      lines.push_back(grant_line(i));
    end
    reset_core_and_div2(52, 1);
    stop_port3_first(where);
    check_initial_grants(where, release_edge + 60);
    credit_extra[3][1] = 1;
    wait_cycles(16);
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    own_lines(lines, 3);
    take_lines(lines, 3, tags);
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      completed = 0;
      foreach (tags[i]) begin
        completed += int'(tag_completed(tags[i]));
      end
    end while (completed < tags.size() && waited < GRANT_WAIT_CYCLES);
    if (completed < tags.size()) begin
      // snoops that never leave cannot be drained, so the next phase's reset clears them
      fail($sformatf("%s: %0d of %0d requests that snoop port 3 completed in %0d cycles", where, completed, tags.size(), GRANT_WAIT_CYCLES));
      return;
    end
    drain(where);
    check_registers(where);
  endtask

  // The first initial grant is counted ahead of the limit of 0, and the other seven under it.
  task automatic first_grant_before_stopped_limit();
    string where;
    logic [45:0] lines[$];
    where = "initial grant at R+8 under CREDIT_LIMIT 0";
    for (int i = 0; i < LIMIT_SNOOPS; i++) begin
      lines.push_back(grant_line(i));
    end
    reset_core_and_div2(0, 1);
    stop_port3_first(where);
    check_initial_grants(where, release_edge + 8);
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    check_lane_credits(3, lines, where);
    check_registers(where);
  endtask

  // With rst_div2_n held past the sweep, requests wait for intake from before the clk_div2
  // domain runs, so port 3's first snoops leave while its initial grants are still being
  // counted, and a grant that comes with a snoop counted in flight is taken as its payback.
  // Returned under limit 0, the last credit of each lane then comes as a grant.
  task automatic grant_taken_as_payback();
    string where;
    logic [45:0] lines[$];
    logic [45:0] spent_lines[$];
    logic [7:0] tags[$];
    int waited;
    where = "initial grant taken as a payback";
    for (int i = 0; i < 6; i++) begin
      lines.push_back(grant_line(i));
    end
    for (int i = 0; i < LIMIT_SNOOPS; i++) begin
      spent_lines.push_back(grant_line(8 + i));
    end
    reset_core_and_div2(0, 0);
    credit_withhold[3] = 1;
    foreach (lines[i]) begin
      send(OP_READ_UNIQUE, 12 + i % AGENTS_PER_PORT, lines[i]);
    end
    wait_cycles(GRANT_DIV2_HELD);
    set_resets(1, 1, 1);

    // Each line's second request waits for the first one's acknowledgement, and requests go
    // in pairs, so that two snoops wait for port 3 at once and leave on both lanes.
    for (int i = 0; i < lines.size(); i += 2) begin
      logic [7:0] tag;
      waited = 0;
      while ((board.is_busy(lines[i]) || board.is_busy(lines[i + 1])) && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      for (int k = i; k < i + 2; k++) begin
        send_tagged(OP_READ_UNIQUE, k % AGENTS_PER_PORT, lines[k], tag);
        tags.push_back(tag);
      end
    end
    waited = 0;
    while (lane_counts(3, 0).taken + lane_counts(3, 1).taken < lines.size() && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    wait_requests(where, 400);

    // edges from D, the first at which the clk_div2 domain runs
    for (int lane = 0; lane < LANES; lane++) begin
      string edges;
      edges = "";
      foreach (u_partner3.snoop_edges[lane][i]) begin
        edges = {edges, $sformatf(" D+%0d", u_partner3.snoop_edges[lane][i] - div2_run_edge)};
      end
      $display("GRANT payback: port 3 lane %0d counted its initial grants at D+%0d to D+%0d and took snoops at%s, %0d initial grants paid back a snoop",
               lane, u_partner3.grant_edges[lane][0] - div2_run_edge, u_partner3.grant_edges[lane][$] - div2_run_edge, edges, u_partner3.grants_paid_back[lane]);
      if (u_partner3.snoop_edges[lane].size() == 0 || u_partner3.grants_paid_back[lane] == 0) begin
        fail($sformatf("%s: port 3 lane %0d took %0d snoops and %0d initial grants as paybacks", where, lane, u_partner3.snoop_edges[lane].size(), u_partner3.grants_paid_back[lane]));
      end
    end
    axi_write(ADDR_CREDIT_LIMIT, PORT3_STOPPED, 4'hf, 2'b00);
    credit_withhold[3] = 0;
    wait_cycles(20);
    axi_write(ADDR_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 4'hf, 2'b00);
    check_lane_credits(3, spent_lines, where);
    check_registers(where);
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

  // ERR_INJECT writes around the use of the previous arm
  // The second write leads or trails the request by 2 * offset + phase clk_core
  // cycles, so at every offset the request's D3 ends in each clk_core cycle of
  // a clk_div2 period.
  localparam int FIRST_BIT = 10;
  localparam int SECOND_BIT = 20;

  task automatic test_inject_collision();
    string broken;
    int broken_count;
    int phases_seen[int];
    start_up();
    write_ctrl(1, 1);

    // write data with its address, so the second write's edge follows the
    // offset, and every round is run even when several are broken
    u_axi_master.data_delay_max = 0;
    error_limit = 400;
    broken = "";
    broken_count = 0;
    for (int offset = -16; offset < 16; offset++) begin
      phases_seen[offset] = 0;
      for (int round = 0; round < 3; round++) begin
        string problem;
        int phase;
        int kind;
        int d3_phase;
        phase = (round < 2) ? round : (offset & 1);
        kind = (round < 2) ? (offset & 1) : 2;
        inject_collision_round(offset, phase, kind, 6 * (offset + 16) + 2 * round, problem, d3_phase);
        if (round < 2) begin
          phases_seen[offset] |= 1 << d3_phase;
        end
        if (problem != "") begin
          broken = {broken, $sformatf(" %0d/%0d/%s", offset, phase, kind_name(kind))};
          broken_count++;
          fail($sformatf("inject_collision offset %0d phase %0d %s: %s", offset, phase, kind_name(kind), problem));

          // a reset brings the model's counters and sets back in step with the slice
          start_up();
          write_ctrl(1, 1);
        end
      end
      if (phases_seen[offset] != 3) begin
        fail($sformatf("inject_collision offset %0d: the request's D3 did not end in both clk_core cycles of a clk_div2 period", offset));
      end
    end
    if (broken_count == 0) begin
      $display("INJECT summary: no round of 32 offsets broken, each with a single or double flip in both phases and a disarming write");
    end else begin
      $display("INJECT summary: %0d rounds broken (offset/phase/kind):%s", broken_count, broken);
    end
    inject_scan_forcing();
    u_axi_master.data_delay_max = 1;
    error_limit = ERROR_LIMIT;
  endtask

  // ERR_INJECT bit 0 reads the arm alone while scan_mode is high
  // scan_mode rises in the clk_div2 cycle in which only the pending flag holds
  // the second arm, after a use seen two edges after the second write. It
  // rises at a falling edge of scan_clk, where clk_core falls too, and every
  // clock then runs from scan_clk, so the run ends here.
  task automatic inject_scan_forcing();
    int set;
    longint start;
    longint write_edge;
    longint d3_edge;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    int scan_edges;

    set = 192;
    fill_set_serial(set, 2, 0);
    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(FIRST_BIT), 1'b0, 1'b1}, 4'hf, 2'b00);

    // request one clk_div2 cycle ahead of the second write, as at offset -1
    // phase 0, with the second falling edge of scan_clk 9 or 10 edges later;
    // the write response is taken at once, so no transfer is open at that edge
    u_axi_master.ready_percent = 100;
    @(negedge scan_clk);
    // the wait follows the two periods: two scan_clk periods (10 ns each) are
    // 16 clk_core edges at 1.25 ns and 18 at 1.111 ns, and start comes all but
    // 10 of them after this fall
    scan_edges = $rtoi(2.0 * 10.0 / period_ns + 0.5);
    start = cycle + scan_edges - 10;
    while (cycle < start || div2_tick) begin
      @(negedge clk_core);
    end
    start = cycle;
    fork
      begin
        @(posedge clk_core);
        send(OP_READ_SHARED, 5, pool_line(set, 0));
      end
      begin
        wait_cycles(2);
        @(posedge clk_core);
        axi_write(ADDR_ERR_INJECT, {24'd0, 6'(SECOND_BIT), 1'b0, 1'b1}, 4'hf, 2'b00);
      end
      begin
        repeat (2) begin
          @(negedge scan_clk);
        end
        write_edge = board.inject_rule.writes[$].write_edge;
        d3_edge = board.accept_of_line[pool_line(set, 0)] + INJECT_D3_AFTER_ACCEPT;
        if (write_edge - d3_edge > 1 || write_edge < d3_edge || cycle - write_edge < 2 || cycle - write_edge > 3) begin
          fail($sformatf("inject scan forcing: D3 at +%0d and the second write at +%0d, scan_mode due at +%0d, so the flag may not be set",
                         d3_edge - start, write_edge - start, cycle - start));
        end else begin
          $display("INJECT scan: scan_mode rises %0d edges after the second write", cycle - write_edge);
          phase_locked = 0;
          scan_entered = 1;
          scan_mode = 1;
          u_axi_master.scan_clock_read(ADDR_ERR_INJECT, value, response, answered);
          if (!answered) begin
            fail("an ERR_INJECT read while scan_mode is high was not answered");
          end else if (value !== {24'd0, 6'(SECOND_BIT), 2'b00} || response !== 2'b00) begin
            fail($sformatf("ERR_INJECT read %h with response %0d while scan_mode is high, expected %h", value, response, {24'd0, 6'(SECOND_BIT), 2'b00}));
          end
        end
      end
    join
  endtask

  function automatic string kind_name(int kind);
    return (kind == 0) ? "single" : ((kind == 1) ? "double" : "disarm");
  endfunction

  // kind 0 two single flips, 1 two double flips, 2 a single flip and a disarming write
  // The sets of a round are first_set and the next, fresh in every round.
  task automatic inject_collision_round(int offset, int phase, int kind, int first_set, output string problem, output int d3_phase);
    int sets[2];
    int first_write;
    int errors_before;
    longint start;
    longint requested;
    longint answered;
    logic [31:0] after_response;
    logic [31:0] after_use;
    bit double_flip;
    bit second_arm;
    bit armed_with_response;
    sf_axi_command with_response;
    inject_write_t first;
    inject_write_t second;

    sets[0] = first_set;
    sets[1] = first_set + 1;
    double_flip = kind == 1;
    second_arm = kind != 2;
    for (int i = 0; i < 2; i++) begin
      fill_set_serial(sets[i], 2, 0);
    end
    errors_before = errors;

    // first arm
    axi_write(ADDR_ERR_INJECT, {24'd0, 6'(FIRST_BIT), double_flip, 1'b1}, 4'hf, 2'b00);
    first_write = board.inject_rule.writes.size() - 1;

    // request that writes the directory, against the second write
    @(negedge clk_core);
    while (div2_tick) begin
      @(negedge clk_core);
    end
    start = cycle;
    fork
      begin
        // queued at a rising edge, so the home agent drives it at the next falling one
        wait_cycles(2 * ((offset > 0) ? offset : 0) + phase);
        @(posedge clk_core);
        send(OP_READ_SHARED, 5, pool_line(sets[0], 0));
        requested = cycle - start;
      end
      begin
        wait_cycles(2 * ((offset < 0) ? -offset : 0));
        @(posedge clk_core);
        with_response = new();
        with_response.write = 0;
        with_response.address = (phase == 0) ? ADDR_ERR_INJECT : ADDR_STATUS;
        u_axi_master.start_side_read(with_response);
        axi_write(ADDR_ERR_INJECT, {24'd0, 6'(SECOND_BIT), double_flip, second_arm}, 4'hf, 2'b00);
        answered = cycle - start;
        while (!with_response.done) begin
          @(negedge clk_core);
        end
        axi_read_raw(ADDR_ERR_INJECT, after_response);
      end
    join
    wait_idle("inject collision write", 2000);

    // a later directory write for an arm that is still waiting
    send(OP_READ_SHARED, 5, pool_line(sets[1], 0));
    wait_idle("inject collision second write", 2000);
    axi_read_raw(ADDR_ERR_INJECT, after_use);

    // lookups that find the flips, and a second that finds the poison
    for (int look = 0; look < 2; look++) begin
      for (int i = 0; i < 2; i++) begin
        send(OP_READ_ONCE, 14, pool_line(sets[i], 1));
      end
      wait_idle("inject collision read", 2000);
    end
    check_registers("inject collision");
    for (int i = 0; i < 2; i++) begin
      if (board.sets[sets[i]].poisoned) begin
        board.flush_set(sets[i]);
        axi_write(ADDR_POISON_CLEAR, 32'(sets[i]), 4'hf, 2'b00);
        board.clear_poison(sets[i]);
      end
    end
    wait_records("inject collision");

    // the model's view of both writes
    first = board.inject_rule.writes[first_write];
    second = board.inject_rule.writes[first_write + 1];
    armed_with_response = (with_response.address == ADDR_STATUS) ? with_response.result[14] : with_response.result[0];
    d3_phase = int'((board.accept_of_line[pool_line(sets[0], 0)] + INJECT_D3_AFTER_ACCEPT - release_edge) % 2);
    problem = "";
    if (board.inject_rule.writes.size() != first_write + 2 || first.write_edge >= second.write_edge) begin
      problem = "the bench did not see both ERR_INJECT writes at the pins";
    end else if (after_response[7:1] != {6'(SECOND_BIT), double_flip}) begin
      problem = $sformatf("ERR_INJECT read %h after the second write's response", after_response);
    end else if (second.set_index != sets[0] && after_response[0] != second_arm) begin
      problem = $sformatf("ERR_INJECT read %h after the second write's response, second arm %s", after_response,
                          (second.set_index == sets[0]) ? "used by the request" : "not used by then");
    end else if (second.set_index != sets[0] && armed_with_response != second_arm) begin
      problem = $sformatf("%s read %h with the second write's response, second arm not used by then",
                          (with_response.address == ADDR_STATUS) ? "STATUS" : "ERR_INJECT", with_response.result);
    end else if (after_use[0]) begin
      problem = $sformatf("ERR_INJECT read %h after both directory writes", after_use);
    end else if (errors != errors_before) begin
      problem = "the slice's records, poison or completions differ from the injection rule";
    end

    $display("INJECT offset %0d phase %0d: %s, request at +%0d, D3 ends at +%0d (phase %0d), second write at +%0d answered at +%0d, ERR_INJECT then %h, bit %0d to set %0d, bit %0d to set %0d, %s",
             offset, phase, kind_name(kind), requested,
             board.accept_of_line[pool_line(sets[0], 0)] + INJECT_D3_AFTER_ACCEPT - start, d3_phase,
             second.write_edge - start, answered, after_response, FIRST_BIT, first.set_index, SECOND_BIT, second.set_index,
             (problem == "") ? "kept" : {"BROKEN: ", problem});
  endtask

  // A poison clear's POISON_CLEARED record against a LOST_RESPONSE record, from a response
  // sampled 2 to 8 cycles after the clear's write is taken, and against a PROTOCOL record,
  // from an acknowledgement sampled 1 to 8 cycles after it. At one offset of each sweep the
  // two are raised in the same cycle, and only the POISON_CLEARED record is dropped.
  localparam int CLEAR_RECORD_SET = 5;

  task automatic poison_clear_records();
    logic [31:0] lost;
    logic [31:0] stray;
    lost = lost_response_record(0, 0, 1, int'(RSP_SHARED), NO_ENTRY);
    stray = protocol_record(PROTOCOL_STRAY_ACK, 0, 0, NO_ENTRY);
    write_ctrl(1, 1);
    for (int response = 1; response >= 0; response--) begin
      int met;
      met = 0;
      for (int offset = response + 1; offset <= 8; offset += response + 1) begin
        sf_axi_command command;
        sf_record cleared;
        logic [31:0] dropped_before;
        bit together;
        string where;
        where = $sformatf("poison clear with a stray %s %0d cycles after the write", response ? "response" : "acknowledgement", offset);
        wait_records(where);
        axi_read_raw(ADDR_RAS_DROPPED, dropped_before);
        board.flush_set(CLEAR_RECORD_SET);
        command = new();
        command.write = 1;
        command.address = ADDR_POISON_CLEAR;
        command.data = 32'(CLEAR_RECORD_SET);
        command.strobe = 4'hf;
        command.expected_response = 2'b00;
        command.check = 1;
        axi_queue.push_back(command);

        // the write is taken at the clk_div2 edge after a cycle that shows both valids and ready
        while (!(!div2_tick && axi_awvalid && axi_awready && axi_wvalid && axi_awaddr[11:2] == ADDR_POISON_CLEAR[11:2])) begin
          @(negedge clk_core);
        end
        board.clear_poison(CLEAR_RECORD_SET);
        cleared = board.expected_records[$];
        cleared.may_drop = 1;
        if (response) begin
          wait_cycles(offset - 2);
          @(posedge clk_core);
          queue_stray_response(0, 1, NO_ENTRY, RSP_SHARED);
        end else begin
          wait_cycles(offset - 1);
          @(posedge clk_core);
          stray_acks.push_back(NO_ENTRY);
        end
        while (!command.done) begin
          @(negedge clk_core);
        end
        check_record_pair(where, response ? lost : stray, cleared.data, dropped_before, together);
        if (together) begin
          $display("RECORDS %s: POISON_CLEARED dropped", where);
        end
        met += int'(together);
      end
      if (met != 1) begin
        fail($sformatf("the POISON_CLEARED record met the %s record at %0d offsets, not one", response ? "LOST_RESPONSE" : "PROTOCOL", met));
      end
    end
    drain("poison clear records");
    check_registers("poison clear records");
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

    // counters and poison flags from reset
    axi_read(ADDR_RAS_DROPPED, 32'h0, '1, 2'b00, value);
    for (int address = int'(ADDR_LOOKUPS); address <= int'(ADDR_UNCORRECTED); address += 4) begin
      axi_read(12'(address), 32'h0, '1, 2'b00, value);
    end
    for (int w = 0; w < 8; w++) begin
      axi_read(12'(ADDR_POISON_BASE + 4 * w), 32'h0, '1, 2'b00, value);
    end

    // read-write fields and byte strobes
    write_ctrl(1, 0);
    axi_read(ADDR_CTRL, 32'h1, 32'h3, 2'b00, value);
    axi_write(ADDR_CTRL, 32'h0000_0002, 4'h0, 2'b00);
    axi_read(ADDR_CTRL, 32'h1, 32'h3, 2'b00, value);
    axi_write(ADDR_CTRL, 32'h0000_0002, 4'h1, 2'b00);
    board.ctrl_reset();
    axi_read(ADDR_CTRL, 32'h2, 32'h3, 2'b00, value);

    // uncorrected_report_mask takes a write only with byte 0 strobed
    axi_write(ADDR_CTRL, 32'hffff_ff04, 4'he, 2'b00);
    check_ctrl();
    axi_write(ADDR_CTRL, 32'h0000_0006, 4'h1, 2'b00);
    board.ctrl_uncorrected_report_mask = 1;
    check_ctrl();
    axi_write(ADDR_CTRL, 32'h0000_00f8, 4'he, 2'b00);
    check_ctrl();
    axi_write(ADDR_CTRL, 32'hffff_fffd, 4'h1, 2'b00);
    board.ctrl_event_enable = 1;
    board.ctrl_corrected_report_enable = 0;
    check_ctrl();
    axi_write(ADDR_CTRL, 32'h0000_00fb, 4'h1, 2'b00);
    board.ctrl_corrected_report_enable = 1;
    board.ctrl_uncorrected_report_mask = 0;
    check_ctrl();
    write_ctrl(0, 1);
    check_ctrl();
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

    // an acknowledgement of every entry number while every entry is free is stray, and reported
    for (int entry = 0; entry < 64; entry++) begin
      @(posedge clk_core);
      stray_acks.push_back(entry);
      wait_cycles(8);
    end
    check_registers("stray acknowledgements");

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
    poison_clear_records();
    scan_mode_ctrl();
    scan_entry_other_level();
  endtask

  // CTRL bit 2 reads 0 while scan_mode is high, since its flop is on no chain
  // Every clock then runs from scan_clk. scan_mode rises at a falling edge of scan_clk, where
  // clk_core falls too, so the clock multiplexers switch between two low inputs.
  task automatic scan_mode_ctrl();
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    write_ctrl(1, 0, 1);
    check_ctrl();
    wait_cycles(16);
    phase_locked = 0;
    @(negedge scan_clk);
    scan_entry_level = int'((cycle - release_edge) % 2);
    scan_mode = 1;
    u_axi_master.scan_clock_read(ADDR_CTRL, value, response, answered);
    if (!answered) begin
      fail("a CTRL read while scan_mode is high was not answered");
    end else if (value !== 32'h0000_0001 || response !== 2'b00) begin
      fail($sformatf("CTRL read %h with response %0d while scan_mode is high, expected %h", value, response, 32'h0000_0001));
    end
    scan_register_reads();
  endtask

  // The clk_div2 bypass takes scan_clk only while scan_mode is high, and the divider level at
  // entry decides which scan_clk edges a bypass held at its divider input lets through. The
  // reads are made after an entry at each level, which the number of clk_core edges since the
  // release of rst_core_n gives.
  int scan_entry_level;

  function automatic string level_name(int level);
    return (level == 0) ? "with clk_div2 high" : "with clk_div2 low";
  endfunction

  task automatic scan_register_reads();
    string where;
    where = $sformatf("scan entry %s", level_name(scan_entry_level));
    u_axi_master.scan_counting_start();
    u_axi_master.scan_counted_read(ADDR_ID, ID_VALUE, where);
    u_axi_master.scan_counted_read(ADDR_CTRL, board.ctrl_value() & ~32'h4, where);
    u_axi_master.scan_counted_read(ADDR_ID, ID_VALUE, where);
    u_axi_master.scan_counted_read(ADDR_CTRL, board.ctrl_value() & ~32'h4, where);
    u_axi_master.scan_counting_stop(where);
    $display("SCAN reads after entry %s: %0d addresses, %0d responses", level_name(scan_entry_level), u_axi_master.scan_addresses, u_axi_master.scan_responses);
  endtask

  // leave scan mode under every reset, then enter again at the other clk_div2 level
  // The release follows a falling edge of scan_clk by a fixed count of clk_core cycles, one more
  // in the second attempt, so that one of two entries finds the other level.
  task automatic scan_entry_other_level();
    int first_level;
    bit entered;
    first_level = scan_entry_level;
    entered = 0;
    for (int attempt = 0; attempt < 2 && !entered; attempt++) begin
      @(negedge scan_clk);
      set_resets(0, 0, 0);
      repeat (2) begin
        @(negedge scan_clk);
      end
      scan_mode = 0;
      scan_entered = 0;
      u_axi_master.scan_release();
      @(posedge clk_core);
      bench_core_reset();
      @(negedge scan_clk);
      wait_cycles(CORE_RESET_MIN + attempt);
      set_resets(1, 1, 1);
      wait_cycles(SWEEP_CYCLES);
      wait_ready(200);
      wait_cycles(16);
      for (int fall = 0; fall < 2 && !entered; fall++) begin
        @(negedge scan_clk);
        if (int'((cycle - release_edge) % 2) != first_level) begin
          phase_locked = 0;
          scan_entered = 1;
          scan_mode = 1;
          scan_entry_level = 1 - first_level;
          entered = 1;
        end
      end
    end
    if (!entered) begin
      fail($sformatf("scan mode was not entered %s", level_name(1 - first_level)));
      return;
    end
    scan_register_reads();
  endtask

endmodule
