module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input [63:0] wdata_in;
  input [5:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input rclk;
  input wclk;

  reg [63:0] memory [0:63];
  integer row;

  // an unknown enable or address in a write loses the whole array
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (row = 0; row < 64; row = row + 1) begin
        memory[row] <= 64'bx;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row written at the same edge returns the old row
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= 64'bx;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
