module clock_reset_miter #(
  parameter bit FUNCTIONAL = 1'b1
) (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n
);

  logic [12:0] original;
  logic [12:0] mutant;
  logic [3:0] edges;

  // rst_core_n is held for twelve clk_core edges from a start of zeros
  always_ff @(posedge clk_core) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  sf_clock_reset u_original (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .clk_core_tree(original[0]),
    .clk_div2(original[1]),
    .clk_div4(original[2]),
    .core_reset(original[3]),
    .div2_reset(original[4]),
    .div4_reset(original[5]),
    .div2_in_reset(original[6]),
    .div4_in_reset(original[7]),
    .link_reset_start(original[8]),
    .div2_last(original[9]),
    .div4_last(original[10]),
    .div2_outputs_enable(original[11]),
    .div4_outputs_enable(original[12])
  );

  sf_clock_reset_mutant u_mutant (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .clk_core_tree(mutant[0]),
    .clk_div2(mutant[1]),
    .clk_div4(mutant[2]),
    .core_reset(mutant[3]),
    .div2_reset(mutant[4]),
    .div4_reset(mutant[5]),
    .div2_in_reset(mutant[6]),
    .div4_in_reset(mutant[7]),
    .link_reset_start(mutant[8]),
    .div2_last(mutant[9]),
    .div4_last(mutant[10]),
    .div2_outputs_enable(mutant[11]),
    .div4_outputs_enable(mutant[12])
  );

  always_comb begin
    if (edges < 4'd12) begin
      assume (!rst_core_n);
    end
    if (FUNCTIONAL) begin
      assume (!scan_mode);
    end
    assert (original == mutant);
  end

endmodule
