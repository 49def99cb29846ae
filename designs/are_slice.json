{
  "top": "are_slice",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_fifo.sv",
    "rtl/are_sram_256x34.sv",
    "rtl/are_sram_128x64.sv",
    "rtl/are_sram_64x256.sv",
    "rtl/are_parser.sv",
    "rtl/are_rank_table.sv",
    "rtl/are_slot_banks.sv",
    "rtl/are_merge.sv",
    "rtl/are_scrubber.sv",
    "rtl/are_nack_link_tx.sv",
    "rtl/are_rollback.sv",
    "rtl/are_stage_buffer.sv",
    "rtl/are_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "are_slice_tb",
    "files": ["tb/are_ref_pkg.sv", "tb/are_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=reset,short_reset",
      "+test=window",
      "+test=scrub,starve,crowded_timeout,timeout_near_wrap",
      "+test=silent,held_duplicate_two_jobs,held_duplicate_epoch_wrap",
      "+test=floor,walk,timeout_at_compare,timeout_at_commit",
      "+test=reuse,egress_toggle,egress_hold,rewrite_floor",
      "+test=retry,stall,late_duplicate,held_duplicate_rebase,retry_at_rollback",
      "+test=single,egress_land,egress_skid,egress_edges,budget",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/are_ref_pkg.sv",
  "macros": ["fakeram7_256x34", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/are_slice.tcl",
    "sdc": ["constraints/are_slice.func.sdc"]
  },
  "goal": {"figure": "bench_ingress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
