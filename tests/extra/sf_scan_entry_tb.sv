`timescale 1ns / 1ps

module sf_scan_entry_tb;
  import sf_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 8;
  localparam int QUIET_PERIODS = 8;
  localparam real SCAN_HALF_NS = 5.0;

  // sample 100 ps ahead of each scan_clk rising edge
  localparam real SAMPLE_NS = 4.9;

  real period_ns = 1.25;
  int phase = 0;
  int errors = 0;
  bit in_scan = 0;
  int read_transfers = 0;
  int response_transfers = 0;
  logic [31:0] response_data;
  logic [1:0] response_code;

  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_div2_n = 0;
  logic rst_div4_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic div2_phase;
  logic div4_phase;

  logic ha_req_ready;
  logic ha_cpl_valid;
  logic [31:0] ha_cpl_data;

  logic [3:0][1:0] snoop_valid;
  logic [3:0][1:0][79:0] snoop_data;

  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic ras_valid;
  logic [31:0] ras_data;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = ~scan_clk;
    end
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
    .ha_req_valid(1'b0),
    .ha_req_ready(ha_req_ready),
    .ha_req_data(64'd0),
    .ha_cpl_valid(ha_cpl_valid),
    .ha_cpl_ready(1'b1),
    .ha_cpl_data(ha_cpl_data),
    .ha_ack_valid(1'b0),
    .ha_ack_entry(6'd0),
    .ccix0_snp0_valid(snoop_valid[0][0]),
    .ccix0_snp0_data(snoop_data[0][0]),
    .ccix0_snp0_credit(1'b0),
    .ccix0_rsp0_valid(1'b0),
    .ccix0_rsp0_data(24'd0),
    .ccix0_snp1_valid(snoop_valid[0][1]),
    .ccix0_snp1_data(snoop_data[0][1]),
    .ccix0_snp1_credit(1'b0),
    .ccix0_rsp1_valid(1'b0),
    .ccix0_rsp1_data(24'd0),
    .ccix1_snp0_valid(snoop_valid[1][0]),
    .ccix1_snp0_data(snoop_data[1][0]),
    .ccix1_snp0_credit(1'b0),
    .ccix1_rsp0_valid(1'b0),
    .ccix1_rsp0_data(24'd0),
    .ccix1_snp1_valid(snoop_valid[1][1]),
    .ccix1_snp1_data(snoop_data[1][1]),
    .ccix1_snp1_credit(1'b0),
    .ccix1_rsp1_valid(1'b0),
    .ccix1_rsp1_data(24'd0),
    .ccix2_snp0_valid(snoop_valid[2][0]),
    .ccix2_snp0_data(snoop_data[2][0]),
    .ccix2_snp0_credit(1'b0),
    .ccix2_rsp0_valid(1'b0),
    .ccix2_rsp0_data(24'd0),
    .ccix2_snp1_valid(snoop_valid[2][1]),
    .ccix2_snp1_data(snoop_data[2][1]),
    .ccix2_snp1_credit(1'b0),
    .ccix2_rsp1_valid(1'b0),
    .ccix2_rsp1_data(24'd0),
    .ccix3_snp0_valid(snoop_valid[3][0]),
    .ccix3_snp0_data(snoop_data[3][0]),
    .ccix3_snp0_credit(1'b0),
    .ccix3_rsp0_valid(1'b0),
    .ccix3_rsp0_data(24'd0),
    .ccix3_snp1_valid(snoop_valid[3][1]),
    .ccix3_snp1_data(snoop_data[3][1]),
    .ccix3_snp1_credit(1'b0),
    .ccix3_rsp1_valid(1'b0),
    .ccix3_rsp1_data(24'd0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_awprot(3'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ras_valid(ras_valid),
    .ras_ready(1'b1),
    .ras_data(ras_data)
  );

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endtask

  // transfers on scan_clk
  // every tree carries scan_clk while scan_mode is high, so a register
  // transfer takes place at each scan_clk rising edge with valid and ready high.
  initial begin
    forever begin
      @(negedge scan_clk);
      #(SAMPLE_NS);
      if (in_scan && axi_arvalid && axi_arready) begin
        read_transfers++;
      end
      if (in_scan && axi_rvalid && axi_rready) begin
        response_transfers++;
        response_data = axi_rdata;
        response_code = axi_rresp;
        if (response_transfers > read_transfers) begin
          fail($sformatf("read response %0d at %0t ns follows only %0d read addresses",
            response_transfers, $realtime, read_transfers));
        end
      end
    end
  end

  task automatic scan_read(logic [11:0] address, logic [31:0] expected);
    int addresses;
    int responses;
    int waited;
    addresses = read_transfers;
    responses = response_transfers;
    axi_araddr = address;
    axi_arvalid = 1;

    waited = 0;
    while (read_transfers == addresses && waited < WAIT_LIMIT) begin
      @(negedge scan_clk);
      waited++;
    end
    axi_arvalid = 0;
    if (read_transfers == addresses) begin
      fail($sformatf("read of %h: address not taken in %0d scan_clk periods", address, WAIT_LIMIT));
      return;
    end

    waited = 0;
    while (response_transfers == responses && waited < WAIT_LIMIT) begin
      @(negedge scan_clk);
      waited++;
    end
    if (response_transfers == responses) begin
      fail($sformatf("read of %h: no response in %0d scan_clk periods", address, WAIT_LIMIT));
    end else if (response_data !== expected || response_code !== 2'b00) begin
      fail($sformatf("read of %h gave %h with response %0d, expected %h",
        address, response_data, response_code, expected));
    end
  endtask

  initial begin
    void'($value$plusargs("phase=%d", phase));
    $display("sf_scan_entry_tb: phase %0d period %0.3f ns", phase, period_ns);

    // reset
    // one more cycle moves the clk_div2 phase against scan_clk
    repeat (RESET_CYCLES + phase) begin
      @(negedge clk_core);
    end
    rst_core_n = 1;
    rst_div2_n = 1;
    rst_div4_n = 1;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk_core);
    end

    // scan entry
    // clk_core keeps running, and scan_mode rises at a falling edge of scan_clk
    // whatever the phase of clk_core
    @(negedge scan_clk);
    scan_mode = 1;
    in_scan = 1;
    axi_rready = 1;
    @(negedge scan_clk);

    // register reads on scan_clk
    scan_read(ADDR_ID, ID_VALUE);
    scan_read(ADDR_CTRL, 32'h0000_0002);
    scan_read(ADDR_ID, ID_VALUE);
    scan_read(ADDR_CTRL, 32'h0000_0002);

    repeat (QUIET_PERIODS) begin
      @(negedge scan_clk);
    end
    if (response_transfers != read_transfers) begin
      fail($sformatf("%0d read responses for %0d read addresses", response_transfers, read_transfers));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("sf_scan_entry_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20us);
    $display("BENCH FAIL: watchdog");
    $error("sf_scan_entry_tb hung");
    $finish;
  end

endmodule
