// Clock gate for the queue-fill proof, always open. Every job table entry then
// takes the free entry register in every cycle.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);
  assign GCLK = CLK;
endmodule
