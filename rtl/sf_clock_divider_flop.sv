module sf_clock_divider_flop (
  input  logic clock,
  input  logic data,
  output logic q_inverted
);

  DFFHQNx1_ASAP7_75t_L u_cell (
    .CLK(clock),
    .D(data),
    .QN(q_inverted)
  );

endmodule
