// Slice timing for the runs that place an event on one cycle. The benches never reach
// into the design, so that they also run on netlists, and only the bench make file binds
// this probe into the slice bench.
module are_slice_probe;
  import are_pkg::*;

  // scrubber takes a timeout candidate
  assign are_slice_tb.timeout_taken = are_slice_tb.dut.u_scrubber.take;

  // A timeout rollback of the job in the rank compare of a header whose epoch is older,
  // with a PSN from the old floor up to below the new one.
  always @(negedge are_slice_tb.clk) begin
    if (are_slice_tb.dut.u_merge.compare_now && are_slice_tb.dut.u_merge.update_hits &&
        are_slice_tb.dut.u_rollback.request_cause == CAUSE_TIMEOUT &&
        are_slice_tb.dut.u_merge.parsed_epoch != are_slice_tb.dut.u_merge.current_epoch &&
        are_slice_tb.dut.u_merge.parsed_psn >= are_slice_tb.dut.u_merge.current_floor &&
        are_slice_tb.dut.u_merge.parsed_psn < are_slice_tb.dut.u_merge.update_floor)
      are_slice_tb.compare_timeouts++;
  end

endmodule

bind are_slice_tb are_slice_probe u_probe();
