`timescale 1ns/1ps

module xprop_tb #(
  parameter int TRACKER_ENTRIES = 24
);
  localparam time HALF_PERIOD = 625ps;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

  // cycles after edge R from which each domain runs again
  localparam int CORE_RUNS = 0;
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

  typedef struct {
    string name;
    int from;
  } control_t;

  control_t controls [$];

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
      default: return 1'bx;
    endcase
  endfunction

  initial begin
    int cycle;
    int failures;
    int last_unknown [];

    // control outputs by the domain that drives them
    controls.push_back('{"div2_phase", CORE_RUNS});
    controls.push_back('{"div4_phase", CORE_RUNS});
    controls.push_back('{"ha_req_ready", CORE_RUNS});
    controls.push_back('{"ha_cpl_valid", CORE_RUNS});
    controls.push_back('{"scan_out", CORE_RUNS});
    controls.push_back('{"ccix0_snp0_valid", DIV2_RUNS});
    controls.push_back('{"ccix0_snp1_valid", DIV2_RUNS});
    controls.push_back('{"ccix1_snp0_valid", DIV2_RUNS});
    controls.push_back('{"ccix1_snp1_valid", DIV2_RUNS});
    controls.push_back('{"ccix2_snp0_valid", DIV2_RUNS});
    controls.push_back('{"ccix2_snp1_valid", DIV2_RUNS});
    controls.push_back('{"ccix3_snp0_valid", DIV2_RUNS});
    controls.push_back('{"ccix3_snp1_valid", DIV2_RUNS});
    controls.push_back('{"axi_awready", DIV2_RUNS});
    controls.push_back('{"axi_wready", DIV2_RUNS});
    controls.push_back('{"axi_bvalid", DIV2_RUNS});
    controls.push_back('{"axi_arready", DIV2_RUNS});
    controls.push_back('{"axi_rvalid", DIV2_RUNS});
    controls.push_back('{"ras_valid", DIV4_RUNS});

    // reset from an all-x start, held past the minimum of nine cycles
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    reset_n = 1'b1;

    // edge R is the first rising edge that samples the resets high, and the
    // last cycle in which each output is unknown is kept
    last_unknown = new[controls.size()];
    foreach (last_unknown[i]) begin
      last_unknown[i] = -1;
    end
    failures = 0;
    for (cycle = 0; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      foreach (controls[i]) begin
        if ($isunknown(value_of(controls[i].name))) begin
          last_unknown[i] = cycle;
        end
      end
      if (cycle == SWEEP_ENDS + 1 && ha_req_ready !== 1'b1) begin
        $display("ha_req_ready is %b at R+%0d, after the directory sweep", ha_req_ready, cycle);
        failures++;
      end
    end

    foreach (controls[i]) begin
      $display("%s known from R+%0d, due from R+%0d", controls[i].name, last_unknown[i] + 1, controls[i].from);
      if (last_unknown[i] >= controls[i].from) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("FAIL x-propagation: %0d problem(s) after reset", failures);
      $fatal(1);
    end
    $display("PASS x-propagation: %0d control outputs known from the edge at which their domain runs to R+%0d", controls.size(), RUN_CYCLES);
    $finish;
  end
endmodule
