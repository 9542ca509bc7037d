module sf_axi_regs
  import sf_pkg::*;
(
  input  logic clk,
  input  logic div2_reset,
  input  logic scan_mode,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // registers kept by the core
  output logic [11:2] csr_read_address,
  input  logic [31:0] csr_read_data,
  input  logic status_init_done,
  input  logic status_link_fatal,
  input  logic status_poison_any,
  input  logic [5:0] status_occupancy,

  // controls
  output logic ctrl_event_enable,
  output logic ctrl_corrected_report_enable,
  output logic ctrl_uncorrected_report_mask,
  output logic inject_arm,
  output logic inject_double,
  output logic [5:0] inject_bit,
  input  logic inject_used,
  output logic poison_clear_request,
  output logic [SET_BITS-1:0] poison_clear_set,
  input  logic poison_clear_done,
  output logic [PORTS-1:0][LANES-1:0][3:0] credit_limit
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [11:2] WORD_ID = ADDR_ID[11:2];
  localparam logic [11:2] WORD_CTRL = ADDR_CTRL[11:2];
  localparam logic [11:2] WORD_STATUS = ADDR_STATUS[11:2];
  localparam logic [11:2] WORD_ERR_INJECT = ADDR_ERR_INJECT[11:2];
  localparam logic [11:2] WORD_POISON_CLEAR = ADDR_POISON_CLEAR[11:2];
  localparam logic [11:2] WORD_CREDIT_LIMIT = ADDR_CREDIT_LIMIT[11:2];
  localparam logic [11:2] WORD_RAS_DROPPED = ADDR_RAS_DROPPED[11:2];
  localparam logic [11:2] WORD_FIRST_COUNTER = ADDR_LOOKUPS[11:2];
  localparam logic [11:2] WORD_LAST_POISON = ADDR_POISON_BASE[11:2] + 10'd7;

  logic [11:2] write_address;
  logic write_ready;
  logic write_blocked;
  logic write_handshake;
  logic write_idle;
  logic write_mapped;
  logic read_fetch;
  logic read_idle;
  logic read_mapped;
  logic read_from_core;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] credit_limit_word;

  assign credit_limit = credit_limit_word;

  // address map
  function automatic logic is_core_word(input logic [11:2] address);
    return address == WORD_RAS_DROPPED || (address >= WORD_FIRST_COUNTER && address <= WORD_LAST_POISON);
  endfunction

  function automatic logic is_mapped(input logic [11:2] address);
    return address <= WORD_CREDIT_LIMIT || is_core_word(address);
  endfunction

  // write channel
  // writes to ERR_INJECT and POISON_CLEAR wait while the core still shows
  // the previous handshake, so that a stale used or done flag cannot end the
  // new request at once
  assign write_address = axi_awaddr[11:2];
  assign write_idle = !write_ready && !poison_clear_request && !axi_bvalid;
  assign write_blocked = (write_address == WORD_ERR_INJECT && inject_used)
                      || (write_address == WORD_POISON_CLEAR && poison_clear_done);
  assign write_handshake = write_ready && axi_awvalid && axi_wvalid;
  assign write_mapped = is_mapped(write_address);

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  always_ff @(posedge clk) begin
    if (div2_reset) begin
      write_ready <= 1'b0;
      poison_clear_request <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= write_idle && axi_awvalid && axi_wvalid && !write_blocked;

      if (write_handshake) begin
        if (write_address == WORD_POISON_CLEAR && axi_wstrb[0]) begin
          poison_clear_request <= 1'b1;
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end
      end

      if (poison_clear_request && poison_clear_done) begin
        poison_clear_request <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= RESP_OKAY;
      end

      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // writable registers
  logic uncorrected_report_mask;

  // An ERR_INJECT write taken with bit 0 set leaves a pending flag, which
  // outlives a use of the previous arm that the register block sees at this
  // edge or the next. At the first edge at which the use is no longer seen
  // the flag raises the arm again and clears, so the core takes a fresh
  // injection with the written fields. While scan_mode is high the flag reads
  // as clear, so it neither raises the arm nor shows in ERR_INJECT bit 0 or
  // STATUS bit 14.
  logic inject_write;
  logic inject_pending;
  logic inject_pending_live;
  logic inject_armed;

  assign inject_write = write_handshake && write_address == WORD_ERR_INJECT && axi_wstrb[0];
  assign inject_pending_live = inject_pending && !scan_mode;
  assign inject_armed = inject_arm || inject_pending_live;

  always_ff @(posedge clk) begin
    if (div2_reset) begin
      ctrl_event_enable <= 1'b0;
      ctrl_corrected_report_enable <= 1'b1;
      uncorrected_report_mask <= 1'b0;
      inject_arm <= 1'b0;
      inject_pending <= 1'b0;
      inject_double <= 1'b0;
      inject_bit <= 6'd0;
      poison_clear_set <= '0;
      credit_limit_word <= CREDIT_LIMIT_RESET;
    end else begin
      if (write_handshake && write_address == WORD_CTRL && axi_wstrb[0]) begin
        ctrl_event_enable <= axi_wdata[0];
        ctrl_corrected_report_enable <= axi_wdata[1];
        uncorrected_report_mask <= axi_wdata[2];
      end

      // a write sets or clears the flag; else it is held while the use is
      // seen, and the arm is raised again while it is set
      if (inject_write) begin
        inject_arm <= axi_wdata[0];
        inject_pending <= axi_wdata[0];
        inject_double <= axi_wdata[1];
        inject_bit <= axi_wdata[7:2];
      end else begin
        inject_arm <= inject_armed;
        inject_pending <= inject_pending_live && inject_used;
      end

      // a use by the core wins over a write of the same edge
      if (inject_used) begin
        inject_arm <= 1'b0;
      end

      if (write_handshake && write_address == WORD_POISON_CLEAR && axi_wstrb[0]) begin
        poison_clear_set <= axi_wdata[7:0];
      end

      if (write_handshake && write_address == WORD_CREDIT_LIMIT) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (axi_wstrb[byte_index]) begin
            credit_limit_word[8*byte_index +: 8] <= axi_wdata[8*byte_index +: 8];
          end
        end
      end
    end
  end

  // CTRL bit 2 masks the UNCORRECTED record. While scan_mode is high the
  // core sees the mask clear, and CTRL bit 2 reads 0.
  assign ctrl_uncorrected_report_mask = uncorrected_report_mask && !scan_mode;

  // read channel
  assign read_idle = !axi_arready && !read_fetch && !axi_rvalid;
  assign read_mapped = is_mapped(csr_read_address);
  assign read_from_core = is_core_word(csr_read_address);

  assign status_value = {17'd0, inject_armed, status_occupancy, 5'd0,
                         status_poison_any, status_link_fatal, status_init_done};

  always_comb begin
    case (csr_read_address)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {29'd0, ctrl_uncorrected_report_mask, ctrl_corrected_report_enable, ctrl_event_enable};
      WORD_STATUS: read_value = status_value | csr_read_data;
      WORD_ERR_INJECT: read_value = {24'd0, inject_bit, inject_double, inject_armed};
      WORD_CREDIT_LIMIT: read_value = credit_limit_word;
      default: read_value = read_from_core ? csr_read_data : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (div2_reset) begin
      axi_arready <= 1'b0;
      read_fetch <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      csr_read_address <= '0;
    end else begin
      if (read_idle) begin
        axi_arready <= 1'b1;
      end

      if (axi_arvalid && axi_arready) begin
        axi_arready <= 1'b0;
        read_fetch <= 1'b1;
        csr_read_address <= axi_araddr[11:2];
      end

      if (read_fetch) begin
        read_fetch <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end

      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch) begin
      axi_rdata <= read_value;
    end
  end

endmodule
