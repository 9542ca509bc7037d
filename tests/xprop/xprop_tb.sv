`timescale 1ns/1ps

module xprop_tb #(
  parameter int TRACKER_ENTRIES = `SF_TRACKER_ENTRIES
);
  localparam time HALF_PERIOD = 625ps;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

  // clearing edges after S and running edges after R, as the interface
  // gives them for rst_core_n
  localparam int CORE_CLEARED = 1;
  localparam int DIV2_CLEARED = 5;
  localparam int DIV4_CLEARED = 9;
  localparam int CORE_RUNS = 1;
  localparam int DIV2_RUNS = 8;
  localparam int DIV4_RUNS = 14;
  localparam int SWEEP_ENDS = 257;

  logic clk_core = 1'b0;
  logic reset_n = 1'b0;

  wire div2_phase;
  wire div4_phase;
  wire [7:0] scan_out;
  wire ha_req_ready;
  wire ha_cpl_valid;
  wire [31:0] ha_cpl_data;
  wire [3:0][1:0] snp_valid;
  wire [3:0][1:0][79:0] snp_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire ras_valid;
  wire [31:0] ras_data;

  // every input idle and known, ready inputs high
  sf_slice #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_slice (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .rst_core_n(reset_n),
    .rst_div2_n(reset_n),
    .rst_div4_n(reset_n),
    .div2_phase(div2_phase),
    .div4_phase(div4_phase),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .ha_req_valid(1'b0),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(64'h0),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(1'b1),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(1'b0),
    .ha_ack_entry(6'h0),
    .ccix0_snp0_valid(snp_valid[0][0]),
    .ccix0_snp0_data(snp_data[0][0]),
    .ccix0_snp0_credit(1'b0),
    .ccix0_rsp0_valid(1'b0),
    .ccix0_rsp0_data(24'h0),
    .ccix0_snp1_valid(snp_valid[0][1]),
    .ccix0_snp1_data(snp_data[0][1]),
    .ccix0_snp1_credit(1'b0),
    .ccix0_rsp1_valid(1'b0),
    .ccix0_rsp1_data(24'h0),
    .ccix1_snp0_valid(snp_valid[1][0]),
    .ccix1_snp0_data(snp_data[1][0]),
    .ccix1_snp0_credit(1'b0),
    .ccix1_rsp0_valid(1'b0),
    .ccix1_rsp0_data(24'h0),
    .ccix1_snp1_valid(snp_valid[1][1]),
    .ccix1_snp1_data(snp_data[1][1]),
    .ccix1_snp1_credit(1'b0),
    .ccix1_rsp1_valid(1'b0),
    .ccix1_rsp1_data(24'h0),
    .ccix2_snp0_valid(snp_valid[2][0]),
    .ccix2_snp0_data(snp_data[2][0]),
    .ccix2_snp0_credit(1'b0),
    .ccix2_rsp0_valid(1'b0),
    .ccix2_rsp0_data(24'h0),
    .ccix2_snp1_valid(snp_valid[2][1]),
    .ccix2_snp1_data(snp_data[2][1]),
    .ccix2_snp1_credit(1'b0),
    .ccix2_rsp1_valid(1'b0),
    .ccix2_rsp1_data(24'h0),
    .ccix3_snp0_valid(snp_valid[3][0]),
    .ccix3_snp0_data(snp_data[3][0]),
    .ccix3_snp0_credit(1'b0),
    .ccix3_rsp0_valid(1'b0),
    .ccix3_rsp0_data(24'h0),
    .ccix3_snp1_valid(snp_valid[3][1]),
    .ccix3_snp1_data(snp_data[3][1]),
    .ccix3_snp1_credit(1'b0),
    .ccix3_rsp1_valid(1'b0),
    .ccix3_rsp1_data(24'h0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'h0),
    .axi_awprot(3'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h0),
    .axi_arprot(3'h0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ras_valid(ras_valid),
    .ras_ready(1'b1),
    .ras_data(ras_data)
  );

  always #HALF_PERIOD clk_core = !clk_core;

  // a control output is known at every edge from R on, and at its reset
  // value from its clearing (S + low_from) up to the edge at which its
  // domain runs (R + low_until). low_from below zero means no reset value.
  typedef struct {
    string name;
    int low_from;
    int low_until;
  } control_t;

  typedef struct {
    int count;
    int first;
    int last;
  } misses_t;

  control_t controls [$];
  int known_from [string];

  function automatic logic value_of(string name);
    case (name)
      "div2_phase": return div2_phase;
      "div4_phase": return div4_phase;
      "ha_req_ready": return ha_req_ready;
      "ha_cpl_valid": return ha_cpl_valid;
      "ccix0_snp0_valid": return snp_valid[0][0];
      "ccix0_snp1_valid": return snp_valid[0][1];
      "ccix1_snp0_valid": return snp_valid[1][0];
      "ccix1_snp1_valid": return snp_valid[1][1];
      "ccix2_snp0_valid": return snp_valid[2][0];
      "ccix2_snp1_valid": return snp_valid[2][1];
      "ccix3_snp0_valid": return snp_valid[3][0];
      "ccix3_snp1_valid": return snp_valid[3][1];
      "axi_awready": return axi_awready;
      "axi_wready": return axi_wready;
      "axi_bvalid": return axi_bvalid;
      "axi_arready": return axi_arready;
      "axi_rvalid": return axi_rvalid;
      "ras_valid": return ras_valid;
      "scan_out": return ^scan_out;
`ifdef UNCORRECTED_REPORT_MASK
      "u_axi.uncorrected_report_mask": return u_slice.u_axi.uncorrected_report_mask;
      "u_axi.ctrl_uncorrected_report_mask": return u_slice.u_axi.ctrl_uncorrected_report_mask;
`endif
`ifdef INJECT_PENDING
      "u_axi.inject_pending": return u_slice.u_axi.inject_pending;
      "u_axi.inject_pending_live": return u_slice.u_axi.inject_pending_live;
      "u_axi.inject_armed": return u_slice.u_axi.inject_armed;
`endif
      default: return 1'bx;
    endcase
  endfunction

  // edges are counted from S, the first rising edge
  function automatic string edge_name(int edge_count);
    if (edge_count < RESET_CYCLES) begin
      return $sformatf("S+%0d", edge_count);
    end
    return $sformatf("R+%0d", edge_count - RESET_CYCLES);
  endfunction

  // edge from which a control is due known, R unless given
  function automatic int known_edge(string name);
    return known_from.exists(name) ? known_from[name] : RESET_CYCLES;
  endfunction

  function automatic string known_name(string name);
    return known_edge(name) == RESET_CYCLES ? "R" : edge_name(known_edge(name));
  endfunction

  function automatic void miss(ref misses_t misses, input int edge_count);
    if (misses.count == 0) begin
      misses.first = edge_count;
    end
    misses.last = edge_count;
    misses.count++;
  endfunction

  function automatic string span(misses_t misses);
    if (misses.count == 1) begin
      return $sformatf("at %s", edge_name(misses.first));
    end
    return $sformatf("at %0d edges from %s to %s", misses.count, edge_name(misses.first), edge_name(misses.last));
  endfunction

  initial begin
    int edge_count;
    int failures;
    logic value;
    misses_t unknown [];
    misses_t not_low [];
    string rule;

    // control outputs by the domain that drives them
    controls.push_back('{"div2_phase", CORE_CLEARED, CORE_RUNS});
    controls.push_back('{"div4_phase", CORE_CLEARED, CORE_RUNS});
    controls.push_back('{"ha_req_ready", CORE_CLEARED, SWEEP_ENDS});
    controls.push_back('{"ha_cpl_valid", CORE_CLEARED, CORE_RUNS});
    controls.push_back('{"scan_out", -1, 0});
    controls.push_back('{"ccix0_snp0_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix0_snp1_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix1_snp0_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix1_snp1_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix2_snp0_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix2_snp1_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix3_snp0_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ccix3_snp1_valid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"axi_awready", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"axi_wready", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"axi_bvalid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"axi_arready", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"axi_rvalid", DIV2_CLEARED, DIV2_RUNS});
    controls.push_back('{"ras_valid", DIV4_CLEARED, DIV4_RUNS});

    // registers of a change order inside the slice
    // A four-state start leaves the divided domains unclocked until the
    // divider load, so such a register is due known and at its reset value
    // only from the edge at which its domain runs. Nothing writes it here, so
    // it keeps that value to the end of the run.
`ifdef UNCORRECTED_REPORT_MASK
    controls.push_back('{"u_axi.uncorrected_report_mask", RESET_CYCLES + DIV2_RUNS, RUN_CYCLES + 1});
    controls.push_back('{"u_axi.ctrl_uncorrected_report_mask", RESET_CYCLES + DIV2_RUNS, RUN_CYCLES + 1});
    known_from["u_axi.uncorrected_report_mask"] = RESET_CYCLES + DIV2_RUNS;
    known_from["u_axi.ctrl_uncorrected_report_mask"] = RESET_CYCLES + DIV2_RUNS;
`endif
`ifdef INJECT_PENDING
    controls.push_back('{"u_axi.inject_pending", RESET_CYCLES + DIV2_RUNS, RUN_CYCLES + 1});
    controls.push_back('{"u_axi.inject_pending_live", RESET_CYCLES + DIV2_RUNS, RUN_CYCLES + 1});
    known_from["u_axi.inject_pending"] = RESET_CYCLES + DIV2_RUNS;
    known_from["u_axi.inject_pending_live"] = RESET_CYCLES + DIV2_RUNS;
    // the flag raises the arm again, so an unknown flag leaves the arm unknown
    // after the flag itself is cleared
    controls.push_back('{"u_axi.inject_armed", RESET_CYCLES + DIV2_RUNS, RUN_CYCLES + 1});
    known_from["u_axi.inject_armed"] = RESET_CYCLES + DIV2_RUNS;
`endif

    unknown = new[controls.size()];
    not_low = new[controls.size()];
    failures = 0;

    // reset from an all-x start, held past the minimum of nine cycles, so
    // that edge R = S+12 is the first to sample the resets high. each output
    // is read in the cycle after every edge.
    for (edge_count = 0; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(negedge clk_core);
      if (edge_count == RESET_CYCLES - 1) begin
        reset_n = 1'b1;
      end
      foreach (controls[i]) begin
        value = value_of(controls[i].name);
        if (edge_count >= known_edge(controls[i].name) && $isunknown(value)) begin
          miss(unknown[i], edge_count);
        end
        if (controls[i].low_from >= 0 && edge_count >= controls[i].low_from
            && edge_count < RESET_CYCLES + controls[i].low_until && value !== 1'b0) begin
          miss(not_low[i], edge_count);
        end
      end
      if (edge_count == RESET_CYCLES + SWEEP_ENDS && ha_req_ready !== 1'b1) begin
        $display("ha_req_ready is %b at R+%0d, after the directory sweep", ha_req_ready, SWEEP_ENDS);
        failures++;
      end
    end

    foreach (controls[i]) begin
      if (controls[i].low_from >= 0) begin
        rule = $sformatf("known from %s, 0 from %s to R+%0d", known_name(controls[i].name),
                         edge_name(controls[i].low_from), controls[i].low_until - 1);
      end else begin
        rule = $sformatf("known from %s", known_name(controls[i].name));
      end
      if (unknown[i].count == 0 && not_low[i].count == 0) begin
        $display("%s %s", controls[i].name, rule);
      end else begin
        if (unknown[i].count != 0) begin
          $display("%s unknown %s, due %s", controls[i].name, span(unknown[i]), rule);
        end
        if (not_low[i].count != 0) begin
          $display("%s not 0 %s, due %s", controls[i].name, span(not_low[i]), rule);
        end
        failures++;
      end
    end

    if (failures != 0) begin
      $display("FAIL x-propagation: %0d problem(s) in and after reset", failures);
      $fatal(1);
    end
    $display("PASS x-propagation: %0d control outputs known from R to R+%0d and at their reset values from their clearing", controls.size(), RUN_CYCLES);
    $finish;
  end
endmodule
