`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 5ns;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  sf_slice u_slice (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b0),
    .rst_div2_n(1'b0),
    .rst_div4_n(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int unsigned scan_flops;
  int unsigned limit;
  int unsigned length [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];
  bit known [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];

  // one maximal-length sequence per chain, from its own seed
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  function automatic bit finished();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain] || checked[chain] < length[chain]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int unsigned cycle;
    int unsigned total;
    int unsigned failures;
    logic expected;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops == 0) begin
      $display("FAIL scan shift: +scan_flops=N is missing");
      $fatal(1);
    end
    limit = 2 * scan_flops + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // every flop starts unknown, so a chain's length is the cycle at which
    // its output first becomes known
    for (cycle = 0; cycle < limit && !finished(); cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!known[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            known[chain] = 1'b1;
            length[chain] = cycle + 1;
          end
        end
        if (known[chain]) begin
          // each stage stores the inverse of its scan input
          expected = sent[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_out[%0d] cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end
      end
    end

    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) begin
        $display("chain %0d: scan_out[%0d] stays unknown after %0d cycles", chain, chain, cycle);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
        total += length[chain];
        if (errors[chain] != 0 || checked[chain] < length[chain]) begin
          failures++;
        end
      end
    end
    if (total != scan_flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures != 0) begin
      $display("FAIL scan shift: %0d problem(s)", failures);
      $fatal(1);
    end
    $display("PASS scan shift: %0d flops in %0d chains, pattern flushed through each", total, CHAINS);
    $finish;
  end
endmodule
