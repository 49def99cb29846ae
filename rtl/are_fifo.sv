// First-in first-out queue in flops
module are_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 19
) (
  input logic clk,
  input logic reset,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head = entries[read_pointer];
  assign not_empty = (count != '0);

  push_when_full : assert property (@(posedge clk) disable iff (reset !== 1'b0) push && !pop |-> count < (POINTER_W+1)'(DEPTH));
  pop_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> not_empty);

endmodule
