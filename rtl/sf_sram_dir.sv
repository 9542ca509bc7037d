module sf_sram_dir (
  input  logic clk,
  input  logic scan_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // shifting flops drive the enables in scan shift, so the macro is held idle
  assign macro_enable = chip_enable && !scan_mode;
  assign macro_write = write_enable && !scan_mode;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
