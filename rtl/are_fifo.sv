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
  output logic [$clog2(DEPTH):0] count,
  output logic [WIDTH-1:0] contents [DEPTH],
  output logic [DEPTH-1:0] filled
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

  // entries between the pointers
  logic [POINTER_W-1:0] behind_read [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      contents[entry] = entries[entry];
      behind_read[entry] = POINTER_W'(entry) - read_pointer;
      filled[entry] = {1'b0, behind_read[entry]} < count;
    end
  end

  // The assertions hold once a reset has lasted four edges. From a random start, as in a
  // gate-level run of the chip, whose reset pipeline starts random too, the reset register
  // can stand for one edge before the top's logic is reset, and the state before a full
  // reset means nothing. Nothing but the assertions reads these, so synthesis removes them.
  logic [1:0] reset_edges;
  logic reset_seen;
  initial begin
    reset_edges = 2'd0;
    reset_seen = 1'b0;
  end
  always @(posedge clk) begin
    // An unknown reset, as at the first edge of a four-state run, restarts the count. In a
    // conditional operator it would leave the count unknown for good.
    if (reset) begin
      reset_edges <= reset_edges + 2'(reset_edges != 2'd3);
    end else begin
      reset_edges <= 2'd0;
    end
    if (reset && reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  push_when_full : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) push && !pop |-> count < (POINTER_W+1)'(DEPTH));
  pop_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) pop |-> not_empty);

endmodule
