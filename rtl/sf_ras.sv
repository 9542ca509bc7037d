module sf_ras
  import sf_pkg::*;
(
  input  logic clk,
  input  logic div4_reset,

  // record offered by the core
  input  logic record_valid,
  input  logic [RECORD_BITS-1:0] record_data,
  output logic record_room,

  // RAS and event bus
  output logic ras_valid,
  input  logic ras_ready,
  output logic [RECORD_BITS-1:0] ras_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][RECORD_BITS-1:0] queue;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic push;
  logic pop;
  logic [3:0] next_count;

  assign ras_data = queue[head];

  assign push = record_valid && record_room;
  assign pop = ras_valid && ras_ready;
  assign next_count = count + {3'b000, push} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (div4_reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      ras_valid <= 1'b0;
      record_room <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= next_count;
      ras_valid <= next_count != 4'd0;
      record_room <= next_count != DEPTH[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= record_data;
    end
  end

endmodule
