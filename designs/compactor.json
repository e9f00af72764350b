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
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/aim_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/compactor/config.mk", "sdc": ["constraints/compactor.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
