include = "signoff/probe_tile.limits.toml"
design = "designs/probe_tile.json"

[files]
synth = "build/synth/probe_tile/synth.v"
def = "build/probe_tile/final.def"
gds = "build/probe_tile/final.gds"

# MEMORIES
# The kit's own models are missing or have other ports, so the project's stand in.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The tile is tested where it stands, by the top's bench, so the compactor's
# staging memory needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# EXTRA BENCH
# The top's extra bench, with the rest of the top as in the design's bench:
# loads with high EPOCH_INIT values and lists across the wrap, and short
# loads at EPOCH_INIT 65535 with a query started at a range of delays after
# LOADED, which reach the seen-set's clear and wrap logic, and a core reset
# that meets the build engine inside a beat, followed at once by a load.
[[extra_bench]]
top = "aim_slice_extra_tb"
files = ["rtl/common/aim_sync.sv",
         "rtl/common/aim_reset_sync.sv",
         "rtl/common/aim_ram_64x256.sv",
         "rtl/compactor/aim_survivor_stage.sv",
         "rtl/compactor/aim_rowend_queue.sv",
         "rtl/compactor/aim_order_queue.sv",
         "rtl/compactor/aim_value_packer.sv",
         "rtl/compactor/aim_offset_packer.sv",
         "rtl/compactor/compactor.sv",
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
plusargs = ["+test=epoch", "+test=epoch_load", "+test=reset_load"]

# PORT BUDGETS
# Every port has a register behind it, and the top level takes 670 ps of the
# period outside the partition.
[[timing.port]]
name = ["deal_*", "build_*", "cfg_*", "surv_*", "stat_*", "core_rst_n", "scan_*"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/probe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/probe_tile.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
