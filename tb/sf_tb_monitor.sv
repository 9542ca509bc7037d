module sf_tb_monitor
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic clk_core,
  input  logic core_held,
  input  logic sweep_window,
  input  logic div2_held,
  input  logic intake_held,
  input  logic div4_held,
  input  logic fatal_window,
  input  logic ready_due,
  input  logic phase_known,
  input  logic expect_div2_phase,
  input  logic expect_div4_phase,
  input  logic div2_phase,
  input  logic div4_phase,
  input  logic [7:0] scan_out,
  input  logic ha_req_ready,
  input  logic ha_cpl_valid,
  input  logic [31:0] ha_cpl_data,
  input  logic [PORTS*LANES-1:0] snoop_valid,
  input  logic [PORTS*LANES*80-1:0] snoop_data,
  input  logic axi_awready,
  input  logic axi_wready,
  input  logic axi_bvalid,
  input  logic [1:0] axi_bresp,
  input  logic axi_arready,
  input  logic axi_rvalid,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic ras_valid,
  input  logic [31:0] ras_data
);

  logic [PORTS*LANES*81-1:0] port_side_seen;
  logic [40:0] axi_side_seen;
  logic [32:0] ras_side_seen;
  logic [PORTS*LANES*81-1:0] port_side;
  logic [40:0] axi_side;
  logic [32:0] ras_side;

  always_comb begin
    for (int i = 0; i < PORTS * LANES; i++) begin
      port_side[81*i +: 81] = {snoop_valid[i], snoop_data[80*i +: 80]};
    end
    axi_side = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata[31:0], axi_rresp};
    ras_side = {ras_valid, ras_data};
  end

  always @(negedge clk_core) begin
    // scan_out is not judged: once the chains are stitched each bit is the
    // last flop of its chain, and its functional value is not specified

    if (phase_locked) begin
      check_known();
      if (phase_known || core_held) begin
        if (div2_phase !== expect_div2_phase || div4_phase !== expect_div4_phase) begin
          fail($sformatf("div2_phase %b div4_phase %b, clocks say %b %b", div2_phase, div4_phase, expect_div2_phase, expect_div4_phase));
        end
      end
      if (ready_due && !ha_req_ready) begin
        fail("ha_req_ready is not high at R+257, the end of the reset sweep");
      end

      // no port accepts a transfer while the logic behind it is in reset
      if ((core_held || sweep_window || fatal_window || intake_held) && ha_req_ready) begin
        fail($sformatf("ha_req_ready high during reset, sweep or link failure (core %0d sweep %0d fatal %0d div2 %0d)", core_held, sweep_window, fatal_window, intake_held));
      end
      if (core_held && ha_cpl_valid) begin
        fail("ha_cpl_valid high during rst_core_n");
      end
      if (div2_held && (snoop_valid != '0 || axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)) begin
        fail("port or AXI4-Lite handshake signal high while the clk_div2 domain is in reset or its outputs are held");
      end
      if (div4_held && ras_valid) begin
        fail("ras_valid high while the clk_div4 domain is in reset or its outputs are held");
      end

      // divided-clock outputs change only on their own edges
      if (phase_known && !div2_tick && port_side !== port_side_seen) begin
        fail($sformatf("a CCIX output changed between clk_div2 edges: %h, before %h", port_side, port_side_seen));
      end
      if (phase_known && !div2_tick && axi_side !== axi_side_seen) begin
        fail($sformatf("an AXI4-Lite output changed between clk_div2 edges: %h, before %h", axi_side, axi_side_seen));
      end
      if (phase_known && !div4_tick && ras_side !== ras_side_seen) begin
        fail($sformatf("a RAS output changed between clk_div4 edges: valid %b data %h, before valid %b data %h", ras_side[32], ras_side[31:0], ras_side_seen[32], ras_side_seen[31:0]));
      end
    end
    port_side_seen = port_side;
    axi_side_seen = axi_side;
    ras_side_seen = ras_side;
  end

  task automatic check_known();
    if ($isunknown({div2_phase, div4_phase, ha_req_ready, ha_cpl_valid, snoop_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, ras_valid})) begin
      fail($sformatf("a control output is unknown after reset: phase %b%b ready %b cpl %b snoop %b axi %b%b%b%b%b ras %b", div2_phase, div4_phase, ha_req_ready, ha_cpl_valid, snoop_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, ras_valid));
    end
    if (ha_cpl_valid && $isunknown(ha_cpl_data)) begin
      fail("ha_cpl_data is unknown while valid");
    end
    for (int i = 0; i < PORTS * LANES; i++) begin
      if (snoop_valid[i] && $isunknown(snoop_data[80*i +: 80])) begin
        fail($sformatf("snoop data of port %0d lane %0d is unknown while valid", i / 2, i % 2));
      end
    end
    if (axi_bvalid && $isunknown(axi_bresp)) begin
      fail("axi_bresp is unknown while valid");
    end
    if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) begin
      fail("axi_rdata is unknown while valid");
    end
    if (ras_valid && $isunknown(ras_data)) begin
      fail("ras_data is unknown while valid");
    end
  endtask

endmodule
