// Four-state reset check of the chip top: no control output is unknown once reset has acted
`timescale 1ns/1ps

`define SLICE_PORTS(k) \
  .s``k``_in_valid(1'b0), \
  .s``k``_in_data('0), \
  .s``k``_in_last(1'b0), \
  .s``k``_in_ready(in_ready[k]), \
  .s``k``_out_valid(out_valid[k]), \
  .s``k``_out_data(), \
  .s``k``_out_first(out_first[k]), \
  .s``k``_out_last(out_last[k]), \
  .s``k``_out_verdict(), \
  .s``k``_out_ready(1'b1), \
  .s``k``_scan_in(8'd0), \
  .s``k``_scan_out(slice_scan_out[k])

module reset_x_top_tb;

  // The ports fall at most six cycles after rst_n is asserted, so outputs are judged from
  // the falling edge after the sixth rising edge on. Every slice has initialized its rank
  // table well inside the idle time.
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM = 5;
  localparam int IDLE_CYCLES = 1000;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  logic [7:0] in_ready;
  logic [7:0] out_valid;
  logic [7:0] out_first;
  logic [7:0] out_last;
  logic [7:0] slice_scan_out [8];
  logic cfg_ready;
  logic cfg_rsp_valid;
  logic cfg_rsp_last;
  logic nack_valid;
  logic [2:0] nack_slice;
  logic [3:0] nack_job;
  logic [7:0] nack_epoch;
  logic [23:0] nack_psn;
  logic [7:0] nack_rank;
  logic [1:0] nack_cause;
  logic [2:0] scan_out;

  are_top dut (
    .clk(clk),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .ref_rst_n(ref_rst_n),
    `SLICE_PORTS(0),
    `SLICE_PORTS(1),
    `SLICE_PORTS(2),
    `SLICE_PORTS(3),
    `SLICE_PORTS(4),
    `SLICE_PORTS(5),
    `SLICE_PORTS(6),
    `SLICE_PORTS(7),
    .cfg_valid(1'b0),
    .cfg_data('0),
    .cfg_last(1'b0),
    .cfg_ready(cfg_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(),
    .cfg_rsp_last(cfg_rsp_last),
    .cfg_rsp_ready(1'b1),
    .nack_valid(nack_valid),
    .nack_slice(nack_slice),
    .nack_job(nack_job),
    .nack_epoch(nack_epoch),
    .nack_psn(nack_psn),
    .nack_rank(nack_rank),
    .nack_cause(nack_cause),
    .nack_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(3'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;
  always #3.2 ref_clk = ~ref_clk;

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
    ref_rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      for (int slice = 0; slice < 8; slice++) begin
        known($sformatf("s%0d_in_ready", slice), in_ready[slice]);
        known($sformatf("s%0d_out_valid", slice), out_valid[slice]);
        known($sformatf("s%0d_out_first", slice), out_first[slice]);
        known($sformatf("s%0d_out_last", slice), out_last[slice]);
        known($sformatf("s%0d_scan_out", slice), slice_scan_out[slice]);
      end
      known("cfg_ready", cfg_ready);
      known("cfg_rsp_valid", cfg_rsp_valid);
      known("cfg_rsp_last", cfg_rsp_last);
      known("nack_valid", nack_valid);
      if (nack_valid) begin
        known("nack_slice", nack_slice);
        known("nack_job", nack_job);
        known("nack_epoch", nack_epoch);
        known("nack_psn", nack_psn);
        known("nack_rank", nack_rank);
        known("nack_cause", nack_cause);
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
