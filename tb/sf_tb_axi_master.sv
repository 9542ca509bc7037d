module sf_tb_axi_master
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic clk_core,
  input  logic scan_clk,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  sf_axi_command command;
  bit address_done;
  bit data_done;
  int data_delay;
  bit response_waiting;
  logic [31:0] read_seen;
  logic [1:0] response_seen;
  int ready_percent = 70;
  int data_delay_max = 1;
  int running;
  int read_idle_ticks;
  logic axi_awvalid_seen;
  logic axi_wvalid_seen;
  logic axi_awvalid_next;
  logic axi_wvalid_next;
  bit scan_driving;
  sf_axi_command side_read;
  bit side_started;
  bit side_address_done;
  bit scan_counting;
  int scan_addresses;
  int scan_responses;
  logic [31:0] scan_data;
  logic [1:0] scan_code;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
  end

  always @(negedge clk_core) begin
    if (!scan_driving && (!axi_enabled || div2_tick)) begin
      if (!axi_enabled) begin
        // a transfer in progress is lost with the clk_div2 domain
        if (command != null) begin
          command.aborted = 1;
          command.done = 1;
          command = null;
        end
        address_done = 0;
        data_done = 0;
        response_waiting = 0;
        running = 0;
        axi_awvalid_seen = 0;
        axi_wvalid_seen = 0;
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        axi_arvalid <= 0;
        axi_bready <= 0;
        axi_rready <= 0;
      end else begin
        running++;
        check_responses();
        run_command();
        axi_awvalid_seen = axi_awvalid_next;
        axi_wvalid_seen = axi_wvalid_next;
      end
    end
  end

  // a response only follows a transfer, and stays until it is taken
  task automatic check_responses();
    bit write_open;
    bit read_open;
    if (axi_awready !== axi_wready) begin
      fail("axi_awready and axi_wready differ");
    end
    if (axi_awready && !(axi_awvalid_seen && axi_wvalid_seen)) begin
      fail("axi_awready rose without both write valids");
    end
    write_open = 0;
    read_open = 0;
    if (command != null) begin
      write_open = command.write && address_done && data_done;
      read_open = !command.write && address_done;
    end
    if (side_read != null && side_address_done) begin
      read_open = 1;
    end
    if (axi_arready && read_open) begin
      fail("axi_arready high while a read is in progress");
    end
    // arready is a register, so it rises one clk_div2 cycle after the read data is taken
    read_idle_ticks = read_open ? 0 : read_idle_ticks + 1;
    if (running > 8 && !axi_arready && read_idle_ticks > 1) begin
      fail("axi_arready low with no read in progress");
    end
    if (axi_bvalid && !write_open) begin
      fail("axi_bvalid without an accepted write");
    end
    if (axi_rvalid && !read_open) begin
      fail("axi_rvalid without an accepted read");
    end
    if (response_waiting) begin
      if (command.write && (!axi_bvalid || axi_bresp !== response_seen)) begin
        fail("axi_bvalid or axi_bresp changed before the handshake");
      end
      if (!command.write && (!axi_rvalid || axi_rdata !== read_seen || axi_rresp !== response_seen)) begin
        fail("axi_rvalid or axi_rdata changed before the handshake");
      end
    end
  endtask

  task automatic run_command();
    bit ready;
    if (command == null && axi_queue.size() > 0 && !(side_read != null && side_started)) begin
      command = axi_queue.pop_front();
      address_done = 0;
      data_done = 0;
      response_waiting = 0;
      data_delay = command.write ? random_range(0, data_delay_max) : 0;
    end
    ready = chance(ready_percent);
    axi_awvalid_next = 0;
    axi_wvalid_next = 0;
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
    axi_awaddr <= 12'($urandom());
    axi_araddr <= 12'($urandom());
    axi_wdata <= $urandom();
    axi_wstrb <= 4'($urandom());
    axi_awprot <= 3'($urandom());
    axi_arprot <= 3'($urandom());
    axi_bready <= ready;
    axi_rready <= ready;
    if (side_read != null) begin
      run_side_read();
    end
    if (command == null) begin
      return;
    end

    if (command.write) begin
      if (address_done && data_done) begin
        if (axi_bvalid) begin
          response_waiting = 1;
          response_seen = axi_bresp;
          if (ready) begin
            finish(axi_bresp, '0);
          end
        end
      end else begin
        if (!address_done) begin
          axi_awvalid <= 1;
          axi_awvalid_next = 1;
          axi_awaddr <= command.address;
          if (axi_awready) begin
            address_done = 1;
          end
        end
        if (!data_done) begin
          if (data_delay > 0) begin
            data_delay--;
          end else begin
            axi_wvalid <= 1;
            axi_wvalid_next = 1;
            axi_wdata <= command.data;
            axi_wstrb <= command.strobe;
            if (axi_wready) begin
              data_done = 1;
            end
          end
        end
      end
    end else begin
      if (address_done) begin
        if (axi_rvalid) begin
          response_waiting = 1;
          response_seen = axi_rresp;
          read_seen = axi_rdata;
          if (ready) begin
            finish(axi_rresp, axi_rdata);
          end
        end
      end else begin
        axi_arvalid <= 1;
        axi_araddr <= command.address;
        if (axi_arready) begin
          address_done = 1;
        end
      end
    end
  endtask

  // a read whose address goes out with the next write response, while that
  // write command is still open
  task automatic start_side_read(sf_axi_command read);
    side_read = read;
    side_started = 0;
    side_address_done = 0;
  endtask

  task automatic run_side_read();
    axi_rready <= 1;
    if (side_address_done) begin
      if (axi_rvalid) begin
        side_read.response = axi_rresp;
        side_read.result = axi_rdata;
        side_read.done = 1;
        side_read.done_cycle = cycle + 2;
        side_read = null;
      end
    end else if (side_started || axi_bvalid) begin
      side_started = 1;
      axi_arvalid <= 1;
      axi_araddr <= side_read.address;
      if (axi_arready) begin
        side_address_done = 1;
      end
    end
  endtask

  task automatic finish(logic [1:0] response, logic [31:0] data);
    if ($isunknown({response, command.write ? 32'h0 : data})) begin
      fail($sformatf("AXI %s of 0x%03h returned unknown bits: response %b data %h", command.write ? "write" : "read", command.address, response, data));
    end
    command.response = response;
    command.result = data;
    command.done = 1;
    command.done_cycle = cycle + 2;
    if (command.check) begin
      if (response !== command.expected_response) begin
        fail($sformatf("AXI %s of 0x%03h returned response %0d, expected %0d", command.write ? "write" : "read", command.address, response, command.expected_response));
      end
      if (!command.write && ((data ^ command.expected) & command.compare_mask) != '0) begin
        fail($sformatf("AXI read of 0x%03h returned %h, expected %h under mask %h", command.address, data, command.expected, command.compare_mask));
      end
    end
    command = null;
    response_waiting = 0;
  endtask

  // transfers on scan_clk
  // Every tree carries scan_clk while scan_mode is high, so a transfer takes place at each
  // rising edge of scan_clk with valid and ready high. The pins are sampled 100 ps ahead of
  // that edge, since a response that is taken there has fallen by the next falling edge.
  always @(negedge scan_clk) begin
    #4.9;
    if (scan_counting && axi_arvalid && axi_arready) begin
      scan_addresses++;
    end
    if (scan_counting && axi_rvalid && axi_rready) begin
      scan_responses++;
      scan_data = axi_rdata;
      scan_code = axi_rresp;
      if (scan_responses > scan_addresses) begin
        fail($sformatf("read response %0d on scan_clk follows only %0d read addresses", scan_responses, scan_addresses));
      end
    end
  end

  // reads on scan_clk with RREADY held high, each answered exactly once
  task automatic scan_counting_start();
    scan_driving = 1;
    @(negedge scan_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 1;
    scan_addresses = 0;
    scan_responses = 0;
    scan_counting = 1;
  endtask

  task automatic scan_counted_read(logic [11:0] address, logic [31:0] expected, string where);
    int addresses;
    int responses;
    int waited;
    addresses = scan_addresses;
    responses = scan_responses;
    @(negedge scan_clk);
    axi_araddr = address;
    axi_arvalid = 1;

    waited = 0;
    while (scan_addresses == addresses && waited < 8) begin
      @(negedge scan_clk);
      waited++;
    end
    axi_arvalid = 0;
    if (scan_addresses == addresses) begin
      fail($sformatf("%s: read of 0x%03h on scan_clk, address not taken in 8 scan_clk periods", where, address));
      return;
    end

    waited = 0;
    while (scan_responses == responses && waited < 8) begin
      @(negedge scan_clk);
      waited++;
    end
    if (scan_responses == responses) begin
      fail($sformatf("%s: read of 0x%03h on scan_clk, no response in 8 scan_clk periods", where, address));
    end else if (scan_data !== expected || scan_code !== 2'b00) begin
      fail($sformatf("%s: read of 0x%03h on scan_clk gave %h with response %0d, expected %h", where, address, scan_data, scan_code, expected));
    end
  endtask

  task automatic scan_counting_stop(string where);
    repeat (8) begin
      @(negedge scan_clk);
    end
    if (scan_responses != scan_addresses) begin
      fail($sformatf("%s: %0d read responses on scan_clk for %0d read addresses", where, scan_responses, scan_addresses));
    end
    scan_counting = 0;
  endtask

  // the master runs on clk_core again, from reset
  task automatic scan_release();
    axi_arvalid = 0;
    axi_rready = 0;
    scan_driving = 0;
  endtask

  // A read clocked by scan_clk while scan_mode is high. Inputs
  // change and outputs are sampled at its falling edges, half a period from the
  // rising edges that the slice takes.
  task automatic scan_clock_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit answered);
    bit ready;
    int waited;
    scan_driving = 1;
    answered = 0;
    @(negedge scan_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;

    // address taken at the rising edge after a falling edge that saw arready
    waited = 0;
    do begin
      ready = axi_arready;
      @(negedge scan_clk);
      waited++;
    end while (!ready && waited < 20);
    axi_arvalid = 0;
    if (!ready) begin
      return;
    end

    waited = 0;
    while (!axi_rvalid && waited < 20) begin
      @(negedge scan_clk);
      waited++;
    end
    if (!axi_rvalid) begin
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    answered = 1;
    @(negedge scan_clk);
    axi_rready = 0;
  endtask

endmodule
