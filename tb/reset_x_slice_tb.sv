// Four-state reset check of the slice: no control output is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_slice_tb;

  // rst_n is registered at the pin, so the slice is in reset from the second edge that
  // samples it low, and its registered outputs are judged from the falling edge after the
  // third. The rank table takes 256 cycles to initialize after reset.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 2;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic in_ready;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic jt_done;
  logic nack_flit_valid;
  logic [15:0] nack_flit;
  logic [7:0] scan_out;

  are_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_data('0),
    .in_last(1'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(),
    .out_first(out_first),
    .out_last(out_last),
    .out_verdict(),
    .out_ready(1'b1),
    .jt_valid(1'b0),
    .jt_index('0),
    .jt_entry('0),
    .jt_done(jt_done),
    .tick(1'b0),
    .nack_flit_valid(nack_flit_valid),
    .nack_flit(nack_flit),
    .nack_credit(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;

  task automatic known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      $display("FAIL %s is X at cycle %0d (reset released at %0d)", name, cycle, RESET_CYCLES);
      $error("unknown control output after reset");
      $finish;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      known("in_ready", in_ready);
      known("out_valid", out_valid);
      known("out_first", out_first);
      known("out_last", out_last);
      known("jt_done", jt_done);
      known("nack_flit_valid", nack_flit_valid);
      if (nack_flit_valid) begin
        known("nack_flit", nack_flit);
      end
      known("scan_out", scan_out);
    end
    if (cycle == RESET_CYCLES + IDLE_CYCLES) begin
      $display("PASS no control output X from cycle %0d to %0d, reset released at %0d",
               CHECK_FROM, cycle, RESET_CYCLES);
      $finish;
    end
  end

endmodule
