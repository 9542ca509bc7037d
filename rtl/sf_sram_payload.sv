module sf_sram_payload #(
  parameter int ENTRIES = 32,
  parameter int ADDRESS_BITS = 6
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic write_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDRESS_BITS-1:0] write_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [45:0] write_data,
  input  logic read_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDRESS_BITS-1:0] read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [45:0] read_data
);

  logic macro_read;
  logic macro_write;

  // shifting flops drive the enables in scan shift, so the macro is held idle
  assign macro_read = read_enable && !scan_mode;
  assign macro_write = write_enable && !scan_mode;

  if (ENTRIES <= 32) begin : g_rows32
    fakeregfile_32x46 u_macro (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in(read_address[4:0]),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in(write_address[4:0]),
      .wdata_in(write_data),
      .wmask_in({46{1'b1}})
    );
  end else begin : g_rows64
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // the upper 18 bits of each row are written as zero and never read
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in(read_address[5:0]),
      .rdata_out(read_word),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in(write_address[5:0]),
      .wdata_in({18'd0, write_data}),
      .wmask_in({64{1'b1}})
    );

    assign read_data = read_word[45:0];
  end

endmodule
