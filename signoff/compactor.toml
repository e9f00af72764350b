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
