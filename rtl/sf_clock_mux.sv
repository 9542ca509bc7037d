module sf_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_inverted;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_inverted)
  );

  // the kit has no multiplexer cell, so an and-or gate stands in for one.
  // it can glitch when select changes, so select must be static (scan_mode).
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clock_0),
    .A2(select_inverted),
    .B1(clock_1),
    .B2(select),
    .Y(clock_out)
  );

endmodule
