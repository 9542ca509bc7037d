module sf_secded_decode
  import sf_pkg::*;
(
  input  logic [DIR_CODE_BITS-1:0] codeword,
  output logic [DIR_DATA_BITS-1:0] data,
  output logic [DIR_CODE_BITS-DIR_DATA_BITS-1:0] syndrome,
  output logic single_error,
  output logic double_error
);

  localparam int CHECK_BITS = DIR_CODE_BITS - DIR_DATA_BITS;

  // must match the check patterns of sf_secded_encode
  function automatic logic [DIR_DATA_BITS-1:0][CHECK_BITS-1:0] weight_three_columns();
    logic [CHECK_BITS-1:0] pattern;
    int count;
    weight_three_columns = '0;
    count = 0;
    for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
      pattern = CHECK_BITS'(value);
      if ($countones(pattern) == 3 && count < DIR_DATA_BITS) begin
        weight_three_columns[count] = pattern;
        count++;
      end
    end
  endfunction

  localparam logic [DIR_DATA_BITS-1:0][CHECK_BITS-1:0] COLUMNS = weight_three_columns();

  logic [DIR_DATA_BITS-1:0] data_flip;
  logic [CHECK_BITS-1:0] check_flip;

  always_comb begin
    syndrome = codeword[DIR_CODE_BITS-1:DIR_DATA_BITS];
    for (int position = 0; position < DIR_DATA_BITS; position++) begin
      if (codeword[position]) begin
        syndrome = syndrome ^ COLUMNS[position];
      end
    end
  end

  // error position
  always_comb begin
    for (int position = 0; position < DIR_DATA_BITS; position++) begin
      data_flip[position] = syndrome == COLUMNS[position];
    end
    for (int position = 0; position < CHECK_BITS; position++) begin
      check_flip[position] = syndrome == CHECK_BITS'(1 << position);
    end
  end

  assign data = codeword[DIR_DATA_BITS-1:0] ^ data_flip;
  assign single_error = |data_flip || |check_flip;

  // even weight, or an odd weight that names no bit
  assign double_error = |syndrome && !single_error;

endmodule
