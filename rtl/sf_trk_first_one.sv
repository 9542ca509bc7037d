module sf_trk_first_one #(
  parameter int WIDTH = 32,
  parameter bit FROM_TOP = 1'b0
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic any
);

  localparam int LEVELS = $clog2(WIDTH);

  // the search runs upward from bit 0, so the highest first is found on the reversed vector
  logic [WIDTH-1:0] ordered;
  logic [WIDTH-1:0] ordered_first;

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      ordered[index] = FROM_TOP ? bits[WIDTH-1-index] : bits[index];
    end
  end

  // prefix OR in log depth
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = ordered;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= (1 << level)) begin : g_merge
        assign prefix[level+1][index] = prefix[level][index] || prefix[level][index-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][index] = prefix[level][index];
      end
    end
  end

  always_comb begin
    ordered_first[0] = ordered[0];
    for (int index = 1; index < WIDTH; index++) begin
      ordered_first[index] = ordered[index] && !prefix[LEVELS][index-1];
    end
    for (int index = 0; index < WIDTH; index++) begin
      first[index] = FROM_TOP ? ordered_first[WIDTH-1-index] : ordered_first[index];
    end
  end

  assign any = prefix[LEVELS][WIDTH-1];

endmodule
