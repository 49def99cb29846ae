// Plain flip-flop synchronizer for one asynchronous bit

module are_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_in};
  end

  assign sync_out = stage[STAGES-1];

endmodule
