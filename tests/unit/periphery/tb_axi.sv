`timescale 1ns/1ps

module tb_axi;
  import sf_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic div2_reset = 1'b1;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic [11:2] csr_read_address;
  logic [31:0] csr_read_data;
  logic status_init_done = 1'b0;
  logic status_link_fatal = 1'b0;
  logic status_poison_any = 1'b0;
  logic [5:0] status_occupancy = '0;
  logic ctrl_event_enable;
  logic ctrl_corrected_report_enable;
  logic inject_arm;
  logic inject_double;
  logic [5:0] inject_bit;
  logic inject_used = 1'b0;
  logic poison_clear_request;
  logic [SET_BITS-1:0] poison_clear_set;
  logic poison_clear_done = 1'b0;
  logic [PORTS-1:0][LANES-1:0][3:0] credit_limit;

  sf_axi_regs dut (
    .clk(clk),
    .div2_reset(div2_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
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
    .axi_rvalid(axi_rvalid),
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
    .inject_arm(inject_arm),
    .inject_double(inject_double),
    .inject_bit(inject_bit),
    .inject_used(inject_used),
    .poison_clear_request(poison_clear_request),
    .poison_clear_set(poison_clear_set),
    .poison_clear_done(poison_clear_done),
    .credit_limit(credit_limit)
  );

  always #1.25 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // core model: words it keeps, and a pattern elsewhere that the unit must ignore
  function automatic logic [31:0] core_word(input logic [11:2] address);
    return {address, 22'h15A5A5} ^ 32'hC0DE_0000;
  endfunction

  always_comb begin
    if ({csr_read_address, 2'b00} == ADDR_STATUS) begin
      csr_read_data = {18'd0, status_occupancy, 5'd0, status_poison_any, status_link_fatal, status_init_done};
    end else begin
      csr_read_data = core_word(csr_read_address);
    end
  end

  // core handshakes, updated between divided edges as the core's registers are
  bit apply_injection = 1'b0;
  int used_release_delay = 0;
  int done_delay = 3;
  int injections = 0;
  int clears = 0;
  logic [SET_BITS-1:0] cleared_set;
  int done_countdown = -1;
  int used_countdown = 0;
  int done_release_delay = 0;
  int done_release_countdown = 0;

  always @(negedge clk) begin
    if (inject_arm && !inject_used && apply_injection) begin
      inject_used <= 1'b1;
      injections++;
      used_countdown = used_release_delay;
    end else if (inject_used && !inject_arm) begin
      if (used_countdown == 0) inject_used <= 1'b0;
      else used_countdown--;
    end

    if (poison_clear_request && !poison_clear_done) begin
      if (done_countdown < 0) begin
        done_countdown = done_delay;
      end else if (done_countdown == 0) begin
        poison_clear_done <= 1'b1;
        cleared_set = poison_clear_set;
        clears++;
        done_countdown = -1;
        done_release_countdown = done_release_delay;
      end else begin
        done_countdown--;
      end
    end else if (poison_clear_done && !poison_clear_request) begin
      if (done_release_countdown == 0) poison_clear_done <= 1'b0;
      else done_release_countdown--;
    end
  end

  // AXI rules on the unit's side
  logic previous_bvalid = 1'b0;
  logic previous_rvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic previous_rready = 1'b0;
  logic [31:0] previous_rdata;
  logic previous_reset = 1'b0;

  // the unit has seen reset at the previous edge
  always @(posedge clk) begin
    if (div2_reset && previous_reset) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) fail("ready or valid high in reset");
    end else if (!div2_reset) begin
      if (previous_bvalid && !previous_bready && !axi_bvalid) fail("bvalid dropped without bready");
      if (previous_rvalid && !previous_rready && !axi_rvalid) fail("rvalid dropped without rready");
      if (previous_rvalid && !previous_rready && axi_rdata !== previous_rdata) fail("rdata changed while waiting");
      if (axi_awready !== axi_wready) fail("awready and wready differ");
    end
    previous_bvalid = axi_bvalid && !div2_reset;
    previous_rvalid = axi_rvalid && !div2_reset;
    previous_bready = axi_bready;
    previous_rready = axi_rready;
    previous_rdata = axi_rdata;
    previous_reset = div2_reset;
  end

  // master
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response);
    int waited;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(axi_awready && axi_wready) && waited < 200);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_bready = ($urandom % 2) == 1;
    waited = 0;
    while (!(axi_bvalid && axi_bready) && waited < 200) begin
      @(posedge clk);
      if (axi_bvalid && axi_bready) break;
      @(negedge clk);
      axi_bready = axi_bready || ($urandom % 2) == 1;
      waited++;
    end
    if (waited >= 200) fail($sformatf("write to %h never answered", address));
    if (axi_bresp !== response) fail($sformatf("write to %h: bresp %b, expected %b", address, axi_bresp, response));
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!axi_arready && waited < 200);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    axi_rready = ($urandom % 2) == 1;
    waited = 0;
    while (waited < 200) begin
      @(posedge clk);
      if (axi_rvalid && axi_rready) break;
      @(negedge clk);
      axi_rready = axi_rready || ($urandom % 2) == 1;
      waited++;
    end
    if (waited >= 200) fail($sformatf("read of %h never answered", address));
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if (data !== expected || response !== expected_response) fail($sformatf("read %h: %h %b, expected %h %b", address, data, response, expected, expected_response));
  endtask

  // register model
  logic [31:0] model_ctrl;
  logic [31:0] model_credit;
  logic [7:0] model_inject;

  function automatic logic [31:0] expected_status();
    return {17'd0, model_inject[0], status_occupancy, 5'd0, status_poison_any, status_link_fatal, status_init_done};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  task automatic check_all_registers(input string name);
    logic [31:0] data;
    logic [1:0] response;
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, model_ctrl, OKAY);
    expect_read(ADDR_STATUS, expected_status(), OKAY);
    expect_read(ADDR_ERR_INJECT, {24'd0, model_inject}, OKAY);
    expect_read(ADDR_POISON_CLEAR, 32'd0, OKAY);
    expect_read(ADDR_CREDIT_LIMIT, model_credit, OKAY);
    expect_read(ADDR_RAS_DROPPED, core_word(ADDR_RAS_DROPPED[11:2]), OKAY);
    for (int address = 'h020; address <= 'h05C; address += 4) begin
      expect_read(12'(address), core_word(10'(address >> 2)), OKAY);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h01C, 32'd0, SLVERR);
      expect_read(12'h060 + 12'(4 * i), 32'd0, SLVERR);
    end
    expect_read(12'hFFC, 32'd0, SLVERR);
    expect_read(12'h800, 32'd0, SLVERR);
    read(12'h005, data, response);
    if (data !== model_ctrl || response !== OKAY) fail($sformatf("%s: byte address 005 reads %h %b", name, data, response));
    if ({ctrl_corrected_report_enable, ctrl_event_enable} !== model_ctrl[1:0]) fail($sformatf("%s: control outputs %b", name, {ctrl_corrected_report_enable, ctrl_event_enable}));
    if (credit_limit !== model_credit) fail($sformatf("%s: credit_limit outputs %h", name, credit_limit));
    if ({inject_bit, inject_double, inject_arm} !== model_inject) fail($sformatf("%s: inject outputs", name));
    $display("%s: registers checked", name);
  endtask

  task automatic reset_model();
    model_ctrl = 32'h0000_0002;
    model_credit = CREDIT_LIMIT_RESET;
    model_inject = 8'h00;
  endtask

  task automatic write_model(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case ({address[11:2], 2'b00})
      ADDR_CTRL: if (strobe[0]) model_ctrl = {30'd0, data[1:0]};
      ADDR_ERR_INJECT: if (strobe[0]) model_inject = data[7:0];
      ADDR_CREDIT_LIMIT: model_credit = merge(model_credit, data, strobe);
      default: ;
    endcase
  endtask

  function automatic logic [1:0] write_response(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ADDR_RAS_DROPPED || (word >= ADDR_LOOKUPS && word <= 12'h05C)) return OKAY;
    return SLVERR;
  endfunction

  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write(address, data, strobe, write_response(address));
    write_model(address, data, strobe);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // requests during reset are not taken
    reset_model();
    cycles(2);
    axi_arvalid = 1'b1;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = ADDR_CTRL;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    cycles(6);
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    div2_reset = 1'b0;

    // an access in the first cycle after reset
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    check_all_registers("after reset");

    // control and credit limits with every strobe pattern
    for (int strobe = 0; strobe < 16; strobe++) begin
      checked_write(ADDR_CTRL, $urandom, 4'(strobe));
      checked_write(ADDR_CREDIT_LIMIT, $urandom, 4'(strobe));
      expect_read(ADDR_CTRL, model_ctrl, OKAY);
      expect_read(ADDR_CREDIT_LIMIT, model_credit, OKAY);
      if (credit_limit !== model_credit) fail("credit_limit outputs differ from the register");
    end

    // read-only, core-owned and unmapped writes change nothing
    checked_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
    checked_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    checked_write(ADDR_RAS_DROPPED, 32'hFFFF_FFFF, 4'hF);
    checked_write(ADDR_LOOKUPS, 32'hFFFF_FFFF, 4'hF);
    checked_write(12'h05C, 32'hFFFF_FFFF, 4'hF);
    checked_write(12'h01C, 32'hFFFF_FFFF, 4'hF);
    checked_write(12'h060, 32'hFFFF_FFFF, 4'hF);
    checked_write(12'hFFC, 32'hFFFF_FFFF, 4'hF);
    checked_write(ADDR_ERR_INJECT, 32'hFFFF_FFFF, 4'hE);
    check_all_registers("after refused writes");

    // status fields from the core
    status_init_done = 1'b1;
    status_poison_any = 1'b1;
    status_occupancy = 6'd45;
    expect_read(ADDR_STATUS, expected_status(), OKAY);
    status_link_fatal = 1'b1;
    status_poison_any = 1'b0;
    status_occupancy = 6'd63;
    expect_read(ADDR_STATUS, expected_status(), OKAY);

    // error injection: armed until the core uses it
    checked_write(ADDR_ERR_INJECT, {24'd0, 6'd37, 1'b1, 1'b1}, 4'h1);
    if (!inject_arm || !inject_double || inject_bit != 6'd37) fail("injection outputs after the write");
    expect_read(ADDR_STATUS, expected_status(), OKAY);
    apply_injection = 1'b1;
    cycles(4);
    apply_injection = 1'b0;
    model_inject[0] = 1'b0;
    if (inject_arm || injections != 1) fail($sformatf("arm %b after %0d injections", inject_arm, injections));
    expect_read(ADDR_ERR_INJECT, {24'd0, model_inject}, OKAY);
    expect_read(ADDR_STATUS, expected_status(), OKAY);

    // a new injection waits while the core still shows the last one used
    used_release_delay = 12;
    checked_write(ADDR_ERR_INJECT, {24'd0, 6'd5, 1'b0, 1'b1}, 4'hF);
    apply_injection = 1'b1;
    cycles(4);
    apply_injection = 1'b0;
    if (!inject_used) fail("core model did not hold used");
    fork
      checked_write(ADDR_ERR_INJECT, {24'd0, 6'd63, 1'b0, 1'b1}, 4'h1);
      begin
        while (inject_used) begin
          @(posedge clk);
          if (axi_awready && inject_used) fail("ERR_INJECT write taken while used is high");
        end
      end
    join
    if (!inject_arm || inject_bit != 6'd63) fail("second injection not armed after used fell");
    used_release_delay = 0;
    apply_injection = 1'b1;
    cycles(4);
    apply_injection = 1'b0;
    model_inject[0] = 1'b0;
    if (injections != 3) fail($sformatf("%0d injections, expected 3", injections));

    // poison clear: the write response waits for the core
    done_delay = 9;
    fork
      write(ADDR_POISON_CLEAR, 32'hFFFF_FFA5, 4'hF, OKAY);
      begin
        @(posedge poison_clear_request);
        if (poison_clear_set !== 8'hA5) fail($sformatf("poison_clear_set %h", poison_clear_set));
        while (!poison_clear_done) begin
          @(posedge clk);
          if (axi_bvalid) fail("bvalid before poison_clear_done");
        end
      end
    join
    if (clears != 1 || cleared_set !== 8'hA5) fail("poison clear not seen by the core");
    cycles(2);
    if (poison_clear_request || poison_clear_done) fail("poison clear handshake did not close");
    write(ADDR_POISON_CLEAR, 32'h0000_003C, 4'hE, OKAY);
    cycles(4);
    if (clears != 1) fail("poison clear without byte 0 reached the core");
    done_delay = 0;
    write(ADDR_POISON_CLEAR, 32'h0000_0000, 4'h1, OKAY);
    write(ADDR_POISON_CLEAR, 32'h0000_00FF, 4'h1, OKAY);
    if (clears != 3 || cleared_set !== 8'hFF) fail("back-to-back poison clears");

    // a new poison clear waits while the core still shows the last one done
    done_release_delay = 12;
    write(ADDR_POISON_CLEAR, 32'h0000_0012, 4'h1, OKAY);
    write(ADDR_POISON_CLEAR, 32'h0000_0034, 4'h1, OKAY);
    done_release_delay = 0;
    if (clears != 5 || cleared_set !== 8'h34) fail($sformatf("poison clear behind a slow done: %0d clears, set %h", clears, cleared_set));
    expect_read(ADDR_POISON_CLEAR, 32'd0, OKAY);

    // random register traffic
    for (int i = 0; i < 300; i++) begin
      logic [11:0] address;
      address = ($urandom % 8 == 0) ? 12'($urandom) : 12'($urandom % 'h70);
      if ($urandom % 2) begin
        if ({address[11:2], 2'b00} != ADDR_POISON_CLEAR && {address[11:2], 2'b00} != ADDR_ERR_INJECT) begin
          checked_write(address, $urandom, 4'($urandom));
        end
      end else begin
        read(address, data, response);
        if (response !== write_response(address)) fail($sformatf("read %h: response %b", address, response));
      end
    end
    check_all_registers("after random traffic");

    // reset while the poison clear waits, then the first cycle after it
    done_delay = 50;
    fork
      begin
        @(negedge clk);
        axi_awvalid = 1'b1;
        axi_awaddr = ADDR_POISON_CLEAR;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h11;
        axi_wstrb = 4'hF;
        axi_bready = 1'b1;
        @(posedge poison_clear_request);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        cycles(5);
        div2_reset = 1'b1;
        cycles(3);
        if (poison_clear_request || axi_bvalid) fail("poison clear request or bvalid kept through reset");
        div2_reset = 1'b0;
        axi_bready = 1'b0;
      end
    join
    reset_model();
    done_delay = 2;
    check_all_registers("after reset in a poison clear");
    write(ADDR_POISON_CLEAR, 32'h22, 4'hF, OKAY);
    if (cleared_set !== 8'h22) fail("poison clear after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
