include = ["signoff/aim_slice.limits.toml", "signoff/aim_slice_b.frozen.toml"]
design = "designs/aim_slice.json"

# Stepping B is an ECO on the routed stepping-A database. Its netlist before
# the ECO is the stepping-A synthesis.
[files]
synth = "build/synth/aim_slice/synth.v"
def = "build/aim_slice_b/final.def"
gds = "build/aim_slice_b/final.gds"

# FROZEN
# The ECO moves the result pins to the notch's vertical edge, keeps the
# buffer at each result port and moves it beside the new pin, and removes
# the rest of the buffer chain that ran to the south edge. Everything else
# must stand as it was. The ECO lists what it changed in
# signoff/aim_slice_b.frozen.toml. The pin order is not kept, because the
# result pins leave the south edge, but every other pin's shape is.
[frozen]
start = "build/aim_slice/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline", "pins"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "stepping B moves the result pins to the notch's vertical edge, with their port buffers, and reroutes their nets"

# PARTITIONS
[[macro]]
name = "probe_tile"
lef = "build/probe_tile/abstract/probe_tile.lef"
gds = "build/probe_tile/final.gds"
lib = { slow = "build/probe_tile/abstract/probe_tile_slow.lib", typical = "build/probe_tile/abstract/probe_tile_typical.lib", fast = "build/probe_tile/abstract/probe_tile_fast.lib" }

[[macro]]
name = "compactor"
lef = "build/compactor/abstract/compactor.lef"
gds = "build/compactor/final.gds"
lib = { slow = "build/compactor/abstract/compactor_slow.lib", typical = "build/compactor/abstract/compactor_typical.lib", fast = "build/compactor/abstract/compactor_fast.lib" }

# MEMORIES
# The kit's own models are missing or have other ports, so the project's stand in.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Stepping B's own budgets: ingest inputs 450 ps, results 550 ps
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# Scan shifts at 100 MHz but is timed at the functional periods in the flow,
# so the scan ports take the ingest budget of stepping A and scan_en a
# tighter one.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aim_slice_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aim_slice_b.sdc"]

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer in every domain that it resets"

# REGISTER-PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_bank.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "held while the request is high and taken by the core one cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.core_rdata"]
reason = "held while the acknowledge is high and taken by the port when its synchronized acknowledge rises"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# GOALS
# Rows alternating 0 and 1 key at full rate, the failing case of the
# architecture review's finding on empty lists.
[[goal]]
figure = "bench_empty_elements_per_cycle"
min = 7.92
