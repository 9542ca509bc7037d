module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];
  integer row;

  // an unknown enable or address in a write loses the whole array
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && we_in === 1'bx) || (ce_in && we_in && ^addr_in === 1'bx)) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= 64'bx;
      end
      rd_out <= 64'bx;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
