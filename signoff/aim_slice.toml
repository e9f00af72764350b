include = "signoff/aim_slice.limits.toml"
design = "designs/aim_slice.json"

[files]
synth = "build/synth/aim_slice/synth.v"
def = "build/aim_slice/final.def"
gds = "build/aim_slice/final.gds"

# PARTITIONS
# Views are written by each partition's layout, one Liberty file a corner.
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

# Scan shifts at 100 MHz but is timed at the functional periods in the flow,
# so the scan ports take the ingest budget and scan_en a tighter one.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.2]

# Shift mode keeps the functional budgets.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aim_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aim_slice.sdc"]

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
