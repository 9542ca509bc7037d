module tb_dir_secded;
  import sf_pkg::*;

  logic [DIR_DATA_BITS-1:0] data;
  logic [DIR_CODE_BITS-1:0] codeword;
  logic [DIR_CODE_BITS-1:0] received;
  logic [DIR_DATA_BITS-1:0] decoded;
  logic [7:0] syndrome;
  logic single_error;
  logic double_error;
  int errors;
  int doubles;

  sf_secded_encode u_encode (
    .data(data),
    .codeword(codeword)
  );

  sf_secded_decode u_decode (
    .codeword(received),
    .data(decoded),
    .syndrome(syndrome),
    .single_error(single_error),
    .double_error(double_error)
  );

  task automatic check(input int flips, input int first, input int second);
    #1;
    if (flips == 0 && (syndrome != 0 || single_error || double_error || decoded != data)) begin
      $display("clean word %h misread", data);
      errors++;
    end
    if (flips == 1 && (!single_error || double_error || decoded != data)) begin
      $display("single flip %0d of %h not corrected", first, data);
      errors++;
    end
    if (flips == 2 && (single_error || !double_error)) begin
      $display("double flip %0d %0d of %h not detected", first, second, data);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    doubles = 0;
    data = '0;
    received = '0;
    #1;
    if (codeword != '0) begin
      $display("zero data does not give the zero codeword");
      errors++;
    end
    for (int word = 0; word < 300; word++) begin
      data = {$urandom, $urandom};
      if (word == 1) begin
        data = '1;
      end
      #1;
      received = codeword;
      check(0, 0, 0);
      for (int first = 0; first < DIR_CODE_BITS; first++) begin
        received = codeword ^ (64'd1 << first);
        check(1, first, 0);
      end
      for (int sample = 0; sample < 200; sample++) begin
        int first;
        int second;
        first = $urandom_range(DIR_CODE_BITS - 1);
        second = $urandom_range(DIR_CODE_BITS - 1);
        if (first != second) begin
          received = codeword ^ (64'd1 << first) ^ (64'd1 << second);
          check(2, first, second);
          doubles++;
        end
      end
      for (int first = 0; first < DIR_CODE_BITS; first++) begin
        received = codeword ^ (64'd1 << first) ^ (64'd1 << ((first + 1) % DIR_CODE_BITS));
        check(2, first, (first + 1) % DIR_CODE_BITS);
      end
    end
    $display("FIGURE double_flips_checked %0d", doubles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
