module sf_slice
  import sf_pkg::*;
#(
  // the tracker size, which each configuration's design description sets
  parameter int TRACKER_ENTRIES = `SF_TRACKER_ENTRIES
) (
  // clocks, resets and phase
  input  logic clk_core,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n,
  output logic div2_phase,
  output logic div4_phase,

  // scan, the chains stitched in the layout
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  // home agent
  input  logic ha_req_valid,
  output logic ha_req_ready,
  input  logic [63:0] ha_req_data,
  output logic ha_cpl_valid,
  input  logic ha_cpl_ready,
  output logic [31:0] ha_cpl_data,
  input  logic ha_ack_valid,
  input  logic [5:0] ha_ack_entry,

  // CCIX port 0
  output logic ccix0_snp0_valid,
  output logic [79:0] ccix0_snp0_data,
  input  logic ccix0_snp0_credit,
  input  logic ccix0_rsp0_valid,
  input  logic [23:0] ccix0_rsp0_data,
  output logic ccix0_snp1_valid,
  output logic [79:0] ccix0_snp1_data,
  input  logic ccix0_snp1_credit,
  input  logic ccix0_rsp1_valid,
  input  logic [23:0] ccix0_rsp1_data,

  // CCIX port 1
  output logic ccix1_snp0_valid,
  output logic [79:0] ccix1_snp0_data,
  input  logic ccix1_snp0_credit,
  input  logic ccix1_rsp0_valid,
  input  logic [23:0] ccix1_rsp0_data,
  output logic ccix1_snp1_valid,
  output logic [79:0] ccix1_snp1_data,
  input  logic ccix1_snp1_credit,
  input  logic ccix1_rsp1_valid,
  input  logic [23:0] ccix1_rsp1_data,

  // CCIX port 2
  output logic ccix2_snp0_valid,
  output logic [79:0] ccix2_snp0_data,
  input  logic ccix2_snp0_credit,
  input  logic ccix2_rsp0_valid,
  input  logic [23:0] ccix2_rsp0_data,
  output logic ccix2_snp1_valid,
  output logic [79:0] ccix2_snp1_data,
  input  logic ccix2_snp1_credit,
  input  logic ccix2_rsp1_valid,
  input  logic [23:0] ccix2_rsp1_data,

  // CCIX port 3
  output logic ccix3_snp0_valid,
  output logic [79:0] ccix3_snp0_data,
  input  logic ccix3_snp0_credit,
  input  logic ccix3_rsp0_valid,
  input  logic [23:0] ccix3_rsp0_data,
  output logic ccix3_snp1_valid,
  output logic [79:0] ccix3_snp1_data,
  input  logic ccix3_snp1_credit,
  input  logic ccix3_rsp1_valid,
  input  logic [23:0] ccix3_rsp1_data,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // RAS and event bus
  output logic ras_valid,
  input  logic ras_ready,
  output logic [31:0] ras_data
);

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
  logic div2_outputs_enable;
  logic div4_outputs_enable;

  logic [PORTS-1:0][LANES-1:0] unit_snoop_valid;
  logic unit_awready;
  logic unit_wready;
  logic unit_bvalid;
  logic unit_arready;
  logic unit_rvalid;
  logic unit_ras_valid;

  logic [PORTS-1:0][LANES-1:0] offer_valid;
  logic [PORTS-1:0][LANES-1:0][SNOOP_BITS-1:0] offer_data;
  logic [PORTS-1:0][LANES-1:0] credit_available;
  logic [PORTS-1:0][LANES-1:0] credit_overflow;
  logic [PORTS-1:0][LANES-1:0] rsp_valid;
  logic [PORTS-1:0][LANES-1:0][ENTRY_BITS-1:0] rsp_entry;
  logic [PORTS-1:0][LANES-1:0][1:0] rsp_agent;
  logic [PORTS-1:0][LANES-1:0][1:0] rsp_kind;
  logic [PORTS-1:0][LANES-1:0][3:0] credit_limit;

  logic [11:2] csr_read_address;
  logic [31:0] csr_read_data;
  logic ctrl_event_enable;
  logic ctrl_corrected_report_enable;
  logic ctrl_uncorrected_report_mask;
  logic inject_arm;
  logic inject_double;
  logic [5:0] inject_bit;
  logic inject_used;
  logic poison_clear_request;
  logic [SET_BITS-1:0] poison_clear_set;
  logic poison_clear_done;
  logic status_init_done;
  logic status_link_fatal;
  logic status_poison_any;
  logic [5:0] status_occupancy;

  logic record_valid;
  logic [RECORD_BITS-1:0] record_data;
  logic record_room;

  assign scan_out = 8'd0;
  assign div2_phase = div2_last;
  assign div4_phase = div4_last;

  // control outputs of the divided domains, held low until each domain runs
  assign ccix0_snp0_valid = unit_snoop_valid[0][0] && div2_outputs_enable;
  assign ccix0_snp1_valid = unit_snoop_valid[0][1] && div2_outputs_enable;
  assign ccix1_snp0_valid = unit_snoop_valid[1][0] && div2_outputs_enable;
  assign ccix1_snp1_valid = unit_snoop_valid[1][1] && div2_outputs_enable;
  assign ccix2_snp0_valid = unit_snoop_valid[2][0] && div2_outputs_enable;
  assign ccix2_snp1_valid = unit_snoop_valid[2][1] && div2_outputs_enable;
  assign ccix3_snp0_valid = unit_snoop_valid[3][0] && div2_outputs_enable;
  assign ccix3_snp1_valid = unit_snoop_valid[3][1] && div2_outputs_enable;
  assign axi_awready = unit_awready && div2_outputs_enable;
  assign axi_wready = unit_wready && div2_outputs_enable;
  assign axi_bvalid = unit_bvalid && div2_outputs_enable;
  assign axi_arready = unit_arready && div2_outputs_enable;
  assign axi_rvalid = unit_rvalid && div2_outputs_enable;
  assign ras_valid = unit_ras_valid && div4_outputs_enable;

  sf_clock_reset u_clock_reset (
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
    .div4_last(div4_last),
    .div2_outputs_enable(div2_outputs_enable),
    .div4_outputs_enable(div4_outputs_enable)
  );

  sf_core #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_core (
    .clk(clk_core_tree),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .div2_in_reset(div2_in_reset),
    .div4_in_reset(div4_in_reset),
    .link_reset_start(link_reset_start),
    .div2_last(div2_last),
    .div4_last(div4_last),
    .ha_req_valid(ha_req_valid),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(ha_req_data),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(ha_cpl_ready),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(ha_ack_valid),
    .ha_ack_entry(ha_ack_entry),
    .offer_valid(offer_valid),
    .offer_data(offer_data),
    .credit_available(credit_available),
    .credit_overflow(credit_overflow),
    .rsp_valid(rsp_valid),
    .rsp_entry(rsp_entry),
    .rsp_agent(rsp_agent),
    .rsp_kind(rsp_kind),
    .csr_read_address(csr_read_address),
    .csr_read_data(csr_read_data),
    .ctrl_event_enable(ctrl_event_enable),
    .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
    .inject_arm(inject_arm),
    .inject_double(inject_double),
    .inject_bit(inject_bit),
    .inject_used(inject_used),
    .poison_clear_request(poison_clear_request),
    .poison_clear_set(poison_clear_set),
    .poison_clear_done(poison_clear_done),
    .status_init_done(status_init_done),
    .status_link_fatal(status_link_fatal),
    .status_poison_any(status_poison_any),
    .status_occupancy(status_occupancy),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(record_room)
  );

  sf_port u_port0 (
    .clk(clk_div2),
    .div2_reset(div2_reset),
    .snoop_valid(unit_snoop_valid[0]),
    .snoop_data({ccix0_snp1_data, ccix0_snp0_data}),
    .snoop_credit({ccix0_snp1_credit, ccix0_snp0_credit}),
    .response_valid({ccix0_rsp1_valid, ccix0_rsp0_valid}),
    .response_data({ccix0_rsp1_data, ccix0_rsp0_data}),
    .offer_valid(offer_valid[0]),
    .offer_data(offer_data[0]),
    .credit_available(credit_available[0]),
    .credit_overflow(credit_overflow[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_entry(rsp_entry[0]),
    .rsp_agent(rsp_agent[0]),
    .rsp_kind(rsp_kind[0]),
    .credit_limit(credit_limit[0])
  );

  sf_port u_port1 (
    .clk(clk_div2),
    .div2_reset(div2_reset),
    .snoop_valid(unit_snoop_valid[1]),
    .snoop_data({ccix1_snp1_data, ccix1_snp0_data}),
    .snoop_credit({ccix1_snp1_credit, ccix1_snp0_credit}),
    .response_valid({ccix1_rsp1_valid, ccix1_rsp0_valid}),
    .response_data({ccix1_rsp1_data, ccix1_rsp0_data}),
    .offer_valid(offer_valid[1]),
    .offer_data(offer_data[1]),
    .credit_available(credit_available[1]),
    .credit_overflow(credit_overflow[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_entry(rsp_entry[1]),
    .rsp_agent(rsp_agent[1]),
    .rsp_kind(rsp_kind[1]),
    .credit_limit(credit_limit[1])
  );

  sf_port u_port2 (
    .clk(clk_div2),
    .div2_reset(div2_reset),
    .snoop_valid(unit_snoop_valid[2]),
    .snoop_data({ccix2_snp1_data, ccix2_snp0_data}),
    .snoop_credit({ccix2_snp1_credit, ccix2_snp0_credit}),
    .response_valid({ccix2_rsp1_valid, ccix2_rsp0_valid}),
    .response_data({ccix2_rsp1_data, ccix2_rsp0_data}),
    .offer_valid(offer_valid[2]),
    .offer_data(offer_data[2]),
    .credit_available(credit_available[2]),
    .credit_overflow(credit_overflow[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_entry(rsp_entry[2]),
    .rsp_agent(rsp_agent[2]),
    .rsp_kind(rsp_kind[2]),
    .credit_limit(credit_limit[2])
  );

  sf_port u_port3 (
    .clk(clk_div2),
    .div2_reset(div2_reset),
    .snoop_valid(unit_snoop_valid[3]),
    .snoop_data({ccix3_snp1_data, ccix3_snp0_data}),
    .snoop_credit({ccix3_snp1_credit, ccix3_snp0_credit}),
    .response_valid({ccix3_rsp1_valid, ccix3_rsp0_valid}),
    .response_data({ccix3_rsp1_data, ccix3_rsp0_data}),
    .offer_valid(offer_valid[3]),
    .offer_data(offer_data[3]),
    .credit_available(credit_available[3]),
    .credit_overflow(credit_overflow[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_entry(rsp_entry[3]),
    .rsp_agent(rsp_agent[3]),
    .rsp_kind(rsp_kind[3]),
    .credit_limit(credit_limit[3])
  );

  sf_axi_regs u_axi (
    .clk(clk_div2),
    .div2_reset(div2_reset),
    .scan_mode(scan_mode),
    .axi_awvalid(axi_awvalid),
    .axi_awready(unit_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(unit_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(unit_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(unit_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(unit_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .csr_read_address(csr_read_address),
    .csr_read_data(csr_read_data),
    .status_init_done(status_init_done),
    .status_link_fatal(status_link_fatal),
    .status_poison_any(status_poison_any),
    .status_occupancy(status_occupancy),
    .ctrl_event_enable(ctrl_event_enable),
    .ctrl_corrected_report_enable(ctrl_corrected_report_enable),
    .ctrl_uncorrected_report_mask(ctrl_uncorrected_report_mask),
    .inject_arm(inject_arm),
    .inject_double(inject_double),
    .inject_bit(inject_bit),
    .inject_used(inject_used),
    .poison_clear_request(poison_clear_request),
    .poison_clear_set(poison_clear_set),
    .poison_clear_done(poison_clear_done),
    .credit_limit(credit_limit)
  );

  sf_ras u_ras (
    .clk(clk_div4),
    .div4_reset(div4_reset),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(record_room),
    .ras_valid(unit_ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data)
  );

  // the holds open only while the units still show their reset values, so
  // the opening edge itself never changes a port
  div2_outputs_open_low: assert property (@(posedge clk_core_tree)
    $rose(div2_outputs_enable) |-> $past({unit_snoop_valid, unit_awready, unit_wready, unit_bvalid, unit_arready, unit_rvalid}) == '0);
  div4_outputs_open_low: assert property (@(posedge clk_core_tree)
    $rose(div4_outputs_enable) |-> !$past(unit_ras_valid));

endmodule
