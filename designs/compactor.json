{
  "top": "compactor",
  "files": [
    "rtl/aim_pkg.sv",
    "rtl/common/aim_clock_gate.sv",
    "rtl/common/aim_ram_64x256.sv",
    "rtl/compactor/aim_survivor_stage.sv",
    "rtl/compactor/aim_rowend_queue.sv",
    "rtl/compactor/aim_order_queue.sv",
    "rtl/compactor/aim_value_packer.sv",
    "rtl/compactor/aim_offset_packer.sv",
    "rtl/compactor/compactor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aim_slice_tb",
    "files": [
      "rtl/common/aim_sync.sv",
      "rtl/common/aim_reset_sync.sv",
      "rtl/common/aim_ram_256x64.sv",
      "rtl/common/aim_regfile_128x64.sv",
      "rtl/tile/aim_dispatch_queue.sv",
      "rtl/tile/aim_hash_partial.sv",
      "rtl/tile/aim_seen_set.sv",
      "rtl/tile/aim_probe_pipe.sv",
      "rtl/tile/aim_build_engine.sv",
      "rtl/tile/probe_tile.sv",
      "rtl/top/aim_stream_slice.sv",
      "rtl/top/aim_ingest.sv",
      "rtl/top/aim_command.sv",
      "rtl/top/aim_dealer_rows.sv",
      "rtl/top/aim_dealer_rank.sv",
      "rtl/top/aim_dealer_lists.sv",
      "rtl/top/aim_dealer.sv",
      "rtl/top/aim_repeater.sv",
      "rtl/top/aim_scan_stage.sv",
      "rtl/top/aim_reg_port.sv",
      "rtl/top/aim_reg_bank.sv",
      "rtl/top/aim_slice.sv",
      "model/aim_model.sv",
      "tb/aim_bench_pkg.sv",
      "tb/aim_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_compactor",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=longlist",
      "+test=build",
      "+test=repeats",
      "+test=empty",
      "+test=backpressure",
      "+test=epoch",
      "+test=modes",
      "+test=review",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aim_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compactor/config.mk",
    "sdc": [
      "constraints/compactor.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
