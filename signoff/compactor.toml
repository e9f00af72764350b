include = "signoff/compactor.limits.toml"
design = "designs/compactor.json"

[files]
synth = "build/synth/compactor/synth.v"
def = "build/compactor/final.def"
gds = "build/compactor/final.gds"

# MEMORIES
# The kit ships only an empty stub of this memory, so the project's model stands in.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# The compactor is tested where it stands, by the top's bench, so the tiles'
# memories need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# EXTRA BENCH
# The top's extra bench, with the rest of the top as in the design's bench:
# invalid input lanes whose data would end rows inside the value beat,
# which reach the row-end queues' query tags when rows of a later query
# wait at a queue's head.
[[extra_bench]]
top = "aim_slice_extra_tb"
files = ["rtl/common/aim_sync.sv",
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
         "tests/unit/aim_slice_extra_tb.sv"]
plusargs = ["+test=lanes +seed=1", "+test=lanes +seed=2"]

# PORT BUDGETS
# Every port but the results has a register behind it, and the top level
# takes 670 ps of the period outside the partition.
[[timing.port]]
name = ["surv_*", "order_*", "credit_*", "stat_*", "core_rst_n", "scan_*"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The results drive the top-level ports directly. Stepping B's 550 ps at the
# notch edge and stepping A's 450 ps at the south edge both leave 660 ps once
# the top-level route is added.
[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/compactor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compactor.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
