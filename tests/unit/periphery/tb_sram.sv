`timescale 1ns/1ps

module tb_sram;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;

  logic chip_enable = 1'b0;
  logic write_enable = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  logic payload_write = 1'b0;
  logic [5:0] payload_write_address = '0;
  logic [45:0] payload_write_data = '0;
  logic payload_read = 1'b0;
  logic [5:0] payload_read_address = '0;
  logic [45:0] small_read_data;
  logic [45:0] large_read_data;

  sf_sram_dir u_dir (
    .clk(clk),
    .scan_mode(scan_mode),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  sf_sram_payload #(
    .ENTRIES(32)
  ) u_small (
    .clk(clk),
    .scan_mode(scan_mode),
    .write_enable(payload_write),
    .write_address(payload_write_address),
    .write_data(payload_write_data),
    .read_enable(payload_read),
    .read_address(payload_read_address),
    .read_data(small_read_data)
  );

  sf_sram_payload #(
    .ENTRIES(48)
  ) u_large (
    .clk(clk),
    .scan_mode(scan_mode),
    .write_enable(payload_write),
    .write_address(payload_write_address),
    .write_data(payload_write_data),
    .read_enable(payload_read),
    .read_address(payload_read_address),
    .read_data(large_read_data)
  );

  always #0.625 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic dir_write(input logic [7:0] row, input logic [63:0] data);
    chip_enable = 1'b1;
    write_enable = 1'b1;
    address = row;
    write_data = data;
    cycles(1);
    chip_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  task automatic dir_expect(input logic [7:0] row, input logic [63:0] data);
    chip_enable = 1'b1;
    address = row;
    cycles(1);
    chip_enable = 1'b0;
    address = 8'($urandom);
    if (read_data !== data) fail($sformatf("directory row %0d reads %h, expected %h", row, read_data, data));
    cycles(2);
    if (read_data !== data) fail($sformatf("directory read data of row %0d not held", row));
  endtask

  task automatic payload_access(input bit write, input logic [5:0] write_row, input logic [45:0] data, input bit read, input logic [5:0] read_row);
    payload_write = write;
    payload_write_address = write_row;
    payload_write_data = data;
    payload_read = read;
    payload_read_address = read_row;
    cycles(1);
    payload_write = 1'b0;
    payload_read = 1'b0;
  endtask

  logic [63:0] dir_model [256];
  logic [45:0] payload_model [64];

  initial begin
    // directory: a write replaces the row
    for (int row = 0; row < 256; row++) begin
      dir_model[row] = {$urandom, $urandom};
      dir_write(8'(row), dir_model[row]);
    end
    dir_write(8'd7, 64'hFFFF_0000_FFFF_0000);
    dir_write(8'd7, 64'h0000_FFFF_0000_FFFF);
    dir_model[7] = 64'h0000_FFFF_0000_FFFF;
    for (int i = 0; i < 300; i++) begin
      int row;
      row = $urandom % 256;
      if ($urandom % 2) begin
        dir_model[row] = {$urandom, $urandom};
        dir_write(8'(row), dir_model[row]);
      end else begin
        dir_expect(8'(row), dir_model[row]);
      end
    end

    // scan mode holds the directory macro idle
    dir_expect(8'd9, dir_model[9]);
    scan_mode = 1'b1;
    dir_write(8'd9, ~dir_model[9]);
    chip_enable = 1'b1;
    address = 8'd10;
    cycles(1);
    chip_enable = 1'b0;
    if (read_data !== dir_model[9]) fail("directory read in scan mode");
    scan_mode = 1'b0;
    dir_expect(8'd9, dir_model[9]);

    // payload: both sizes, and the old row when a row is read as it is written
    for (int row = 0; row < 32; row++) begin
      payload_model[row] = {14'($urandom), $urandom};
      payload_access(1'b1, 6'(row), payload_model[row], 1'b0, 6'd0);
    end
    for (int i = 0; i < 300; i++) begin
      int write_row;
      int read_row;
      logic [45:0] data;
      logic [45:0] old;
      write_row = $urandom % 32;
      read_row = ($urandom % 4 == 0) ? write_row : $urandom % 32;
      data = {14'($urandom), $urandom};
      old = payload_model[read_row];
      payload_access(1'b1, 6'(write_row), data, 1'b1, 6'(read_row));
      payload_model[write_row] = data;
      if (small_read_data !== old || large_read_data !== old) fail($sformatf("payload row %0d reads %h and %h, expected %h", read_row, small_read_data, large_read_data, old));
    end
    // rows above 32 exist only in the 64-row macro
    for (int row = 32; row < 48; row++) begin
      payload_model[row] = {14'($urandom), $urandom};
      payload_access(1'b1, 6'(row), payload_model[row], 1'b0, 6'd0);
    end
    for (int row = 32; row < 48; row++) begin
      payload_access(1'b0, 6'd0, '0, 1'b1, 6'(row));
      if (large_read_data !== payload_model[row]) fail($sformatf("large payload row %0d", row));
    end
    for (int row = 0; row < 16; row++) begin
      payload_access(1'b1, 6'(row), payload_model[row], 1'b0, 6'd0);
    end
    scan_mode = 1'b1;
    payload_access(1'b1, 6'd3, ~payload_model[3], 1'b1, 6'd4);
    scan_mode = 1'b0;
    payload_access(1'b0, 6'd0, '0, 1'b1, 6'd3);
    if (small_read_data !== payload_model[3] || large_read_data !== payload_model[3]) fail($sformatf("payload written in scan mode: %h %h, expected %h", small_read_data, large_read_data, payload_model[3]));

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
