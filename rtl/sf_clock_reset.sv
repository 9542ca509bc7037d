module sf_clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n,

  output logic clk_core_tree,
  output logic clk_div2,
  output logic clk_div4,

  output logic core_reset,
  output logic div2_reset,
  output logic div4_reset,
  output logic div2_in_reset,
  output logic div4_in_reset,
  output logic link_reset_start,
  output logic div2_last,
  output logic div4_last,
  output logic div2_outputs_enable,
  output logic div4_outputs_enable
);

  logic div2_reset_request;
  logic div4_reset_request;
  logic core_reset_delayed;
  logic div2_reset_request_delayed;
  logic phase_load;
  logic div2_level;
  logic div2_data;
  logic div2_bypassed;
  logic div4_level_0;
  logic div4_level_1;
  logic div4_data_0;
  logic div4_data_1;
  logic div4_bypassed;
  logic [1:0] div4_count;
  logic [2:0] settle_count;
  logic div2_hold;
  logic div4_hold;

  // root multiplexer
  sf_clock_mux u_root_mux (
    .clock_0(clk_core),
    .clock_1(scan_clk),
    .select(scan_mode),
    .clock_out(clk_core_tree)
  );

  // reset entry registers
  always_ff @(posedge clk_core_tree) begin
    core_reset <= !rst_core_n;
    div2_reset_request <= !rst_div2_n;
    div4_reset_request <= !rst_div4_n;
  end

  always_ff @(posedge clk_core_tree) begin
    core_reset_delayed <= core_reset;
    div2_reset_request_delayed <= div2_reset_request;
  end

  assign phase_load = core_reset_delayed && !core_reset;

  // dividers
  // the dividers run through reset and are loaded at the end of the first
  // cycle out of core reset, so that the next clk_core edge is a rising edge of
  // both divided clocks. each flop stores the inverse of its data input.
  assign div2_data = div2_level || phase_load;

  sf_clock_divider_flop u_div2_flop (
    .clock(clk_core_tree),
    .data(div2_data),
    .q_inverted(div2_level)
  );

  // two-flop Johnson counter, clk_div4 from the second flop
  assign div4_data_0 = div4_level_1 && !phase_load;
  assign div4_data_1 = !div4_level_0 || phase_load;

  sf_clock_divider_flop u_div4_flop0 (
    .clock(clk_core_tree),
    .data(div4_data_0),
    .q_inverted(div4_level_0)
  );

  sf_clock_divider_flop u_div4_flop1 (
    .clock(clk_core_tree),
    .data(div4_data_1),
    .q_inverted(div4_level_1)
  );

  // bypass in scan shift
  sf_clock_mux u_div2_mux (
    .clock_0(div2_level),
    .clock_1(clk_core_tree),
    .select(scan_mode),
    .clock_out(div2_bypassed)
  );

  sf_clock_mux u_div4_mux (
    .clock_0(div4_level_1),
    .clock_1(clk_core_tree),
    .select(scan_mode),
    .clock_out(div4_bypassed)
  );

  sf_clock_buffer u_div2_buffer (
    .clock_in(div2_bypassed),
    .clock_out(clk_div2)
  );

  sf_clock_buffer u_div4_buffer (
    .clock_in(div4_bypassed),
    .clock_out(clk_div4)
  );

  // divider phase in clk_core
  // the phase registers stay low through core reset, because the dividers have
  // a known phase only after the load
  always_ff @(posedge clk_core_tree) begin
    if (core_reset) begin
      div2_last <= 1'b0;
      div4_last <= 1'b0;
      div4_count <= 2'd0;
    end else begin
      div2_last <= phase_load || !div2_last;
      div4_last <= phase_load || div4_count == 2'd3;
      div4_count <= phase_load ? 2'd0 : div4_count + 2'd1;
    end
  end

  // divided domains after the load
  // clk_div2 is held while the count is above four and clk_div4 until it ends,
  // so each domain is still in reset at its second and third edge after the load
  always_ff @(posedge clk_core_tree) begin
    if (core_reset) begin
      settle_count <= 3'd0;
    end else if (phase_load) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // the holds change only at clk_core edges that are not rising edges of
  // their own divided clock. a divided edge follows the divider's update, so in
  // zero-delay simulation it would otherwise see the hold of the same edge.
  // in core reset both holds are high and every edge may update them.
  always_ff @(posedge clk_core_tree) begin
    if (!div2_last || core_reset_delayed) begin
      div2_hold <= core_reset || div2_reset_request || phase_load || settle_count > 3'd4;
    end
    if (!div4_last || core_reset_delayed) begin
      div4_hold <= core_reset || div4_reset_request || phase_load || settle_count != 3'd0;
    end
  end

  always_ff @(posedge clk_div2) begin
    div2_reset <= div2_hold;
  end

  always_ff @(posedge clk_div4) begin
    div4_reset <= div4_hold;
  end

  // copies of the divided resets in clk_core
  always_ff @(posedge clk_core_tree) begin
    if (core_reset) begin
      div2_in_reset <= 1'b1;
      div4_in_reset <= 1'b1;
    end else begin
      if (div2_last) begin
        div2_in_reset <= div2_hold;
      end
      if (div4_last) begin
        div4_in_reset <= div4_hold;
      end
    end
  end

  // output holds of the divided domains
  // a four-state power-up leaves the dividers unknown until the phase load, so
  // these registers, known from S+1, hold the divided control outputs low until
  // each domain runs. they change only at rising edges of their own divided
  // clock, which the multicycle paths to the ports rely on. a divided reset
  // alone keeps them set, since the dividers keep running then.
  always_ff @(posedge clk_core_tree) begin
    if (core_reset) begin
      div2_outputs_enable <= 1'b0;
      div4_outputs_enable <= 1'b0;
    end else begin
      if (div2_last && !div2_in_reset) begin
        div2_outputs_enable <= 1'b1;
      end
      if (div4_last && !div4_in_reset) begin
        div4_outputs_enable <= 1'b1;
      end
    end
  end

  div2_outputs_enable_steady: assert property (@(posedge clk_core_tree) disable iff (core_reset)
    !div2_last |=> $stable(div2_outputs_enable));
  div4_outputs_enable_steady: assert property (@(posedge clk_core_tree) disable iff (core_reset)
    !div4_last |=> $stable(div4_outputs_enable));

  // port-side reset alone
  always_ff @(posedge clk_core_tree) begin
    link_reset_start <= div2_reset_request && !div2_reset_request_delayed && !core_reset;
  end

endmodule
