{
  "top": "probe_tile",
  "files": [
    "rtl/aim_pkg.sv",
    "rtl/common/aim_clock_gate.sv",
    "rtl/common/aim_ram_256x64.sv",
    "rtl/common/aim_regfile_128x64.sv",
    "rtl/tile/aim_dispatch_queue.sv",
    "rtl/tile/aim_hash_partial.sv",
    "rtl/tile/aim_seen_set.sv",
    "rtl/tile/aim_probe_pipe.sv",
    "rtl/tile/aim_build_engine.sv",
    "rtl/tile/probe_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/aim_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/probe_tile/config.mk", "sdc": ["constraints/probe_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
