{
  "top": "are_top",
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
    "rtl/are_slice.sv",
    "rtl/are_sync.sv",
    "rtl/are_reset.sv",
    "rtl/are_timebase.sv",
    "rtl/are_job_table.sv",
    "rtl/are_cfg.sv",
    "rtl/are_nack_fifo.sv",
    "rtl/are_nack_merge.sv",
    "rtl/are_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "are_top_tb",
    "files": [
      "tb/are_ref_pkg.sv",
      "tb/are_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config,cfg_port_stream",
      "+test=reset_core",
      "+test=reset_ref",
      "+test=backpressure,nack_port_hold",
      "+test=latency,cfg_port_gaps,nack_port_edges",
      "+test=rollback,nack_port_toggle",
      "+test=quiet_timeout",
      "+test=first_write",
      "+test=rewrite_nack"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/are_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "are_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/are_top.tcl",
    "sdc": [
      "constraints/are_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}