module sf_tb_ras_sink
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic clk_core,
  input  logic ras_valid,
  output logic ras_ready,
  input  logic [31:0] ras_data
);

  bit record_waiting;
  logic [31:0] record_seen;

  initial begin
    ras_ready = 0;
  end

  always @(negedge clk_core) begin
    if (!core_active) begin
      record_waiting = 0;
      ras_ready <= 0;
    end else if (div4_tick && !div4_active) begin
      record_waiting = 0;
      ras_ready <= 1;
    end else if (div4_tick) begin
      bit ready;
      if (record_waiting && (!ras_valid || ras_data !== record_seen)) begin
        fail($sformatf("ras_valid or ras_data changed before the handshake (%h to %h)", record_seen, ras_data));
      end
      record_waiting = ras_valid;
      record_seen = ras_data;
      ready = chance(ras_ready_percent);
      ras_ready <= ready;
      if (ras_valid && ready) begin
        record_waiting = 0;
        board.at(cycle + 4);
        board.on_record(ras_data);
      end
    end
  end

endmodule
