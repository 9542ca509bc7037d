module sf_secded_encode
  import sf_pkg::*;
(
  input  logic [DIR_DATA_BITS-1:0] data,
  output logic [DIR_CODE_BITS-1:0] codeword
);

  localparam int CHECK_BITS = DIR_CODE_BITS - DIR_DATA_BITS;

  // hsiao code: data bit j uses the j-th check pattern of weight three in ascending order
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

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    check = '0;
    for (int position = 0; position < DIR_DATA_BITS; position++) begin
      if (data[position]) begin
        check = check ^ COLUMNS[position];
      end
    end
  end

  assign codeword = {check, data};

endmodule
