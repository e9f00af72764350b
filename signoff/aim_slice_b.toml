include = ["signoff/aim_slice.limits.toml", "build/aim_slice_b/frozen.toml"]
design = "designs/aim_slice.json"

# The top has about 1,200 ports, and the timing audit traces each of them
# alone, before and after the exceptions, at 2 to 4 s a port.
patience = 12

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
# must stand as it was. The exceptions name cells and nets of the stepping-A
# database, which a rebuild names afresh, so the ECO writes them from that
# database into build/aim_slice_b/frozen.toml, which is included above. The
# pin order is not kept, because the result pins leave the south edge, but
# every other pin's shape is.
[frozen]
start = "build/aim_slice/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline", "pins"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "stepping B moves the result pins to the notch's vertical edge, with their port buffers, and reroutes their nets"

# EXTRA BENCH
# The same as stepping A's, since the RTL is the same.
# Invalid input lanes whose data would end rows inside the value beat,
# loads with high EPOCH_INIT values and lists across the wrap, lists long
# enough to load pipes unevenly, the dealer's window under stalls, a LOAD
# replaced in each cycle of its drain, and short loads at EPOCH_INIT 65535
# with a query started at a range of delays after LOADED, and a core reset
# that meets the build engine inside a beat, followed at once by a load.
[[extra_bench]]
top = "aim_slice_extra_tb"
files = ["model/aim_model.sv", "tb/aim_bench_pkg.sv", "tests/unit/aim_slice_extra_tb.sv"]
plusargs = ["+test=lanes +seed=1", "+test=lanes +seed=2", "+test=epoch", "+test=ranking", "+test=window",
            "+test=commands", "+test=epoch_load", "+test=reset_load"]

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

# UNREAD INPUTS
# Both ingest streams carry whole lanes only, so tkeep is read once a lane:
# bit 0 of each offset's four bytes and of each value's eight.
[[allow]]
what = "unread_input"
names = ["in_off_tkeep[1]", "in_off_tkeep[2]", "in_off_tkeep[3]", "in_off_tkeep[5]",
          "in_off_tkeep[6]", "in_off_tkeep[7]", "in_off_tkeep[9]",
          "in_off_tkeep[10]", "in_off_tkeep[11]", "in_off_tkeep[13]",
          "in_off_tkeep[14]", "in_off_tkeep[15]", "in_off_tkeep[17]",
          "in_off_tkeep[18]", "in_off_tkeep[19]", "in_off_tkeep[21]",
          "in_off_tkeep[22]", "in_off_tkeep[23]", "in_off_tkeep[25]",
          "in_off_tkeep[26]", "in_off_tkeep[27]", "in_off_tkeep[29]",
          "in_off_tkeep[30]", "in_off_tkeep[31]", "in_off_tkeep[33]",
          "in_off_tkeep[34]", "in_off_tkeep[35]", "in_off_tkeep[37]",
          "in_off_tkeep[38]", "in_off_tkeep[39]", "in_off_tkeep[41]",
          "in_off_tkeep[42]", "in_off_tkeep[43]", "in_off_tkeep[45]",
          "in_off_tkeep[46]", "in_off_tkeep[47]", "in_off_tkeep[49]",
          "in_off_tkeep[50]", "in_off_tkeep[51]", "in_off_tkeep[53]",
          "in_off_tkeep[54]", "in_off_tkeep[55]", "in_off_tkeep[57]",
          "in_off_tkeep[58]", "in_off_tkeep[59]", "in_off_tkeep[61]",
          "in_off_tkeep[62]", "in_off_tkeep[63]", "in_val_tkeep[1]",
          "in_val_tkeep[2]", "in_val_tkeep[3]", "in_val_tkeep[4]", "in_val_tkeep[5]",
          "in_val_tkeep[6]", "in_val_tkeep[7]", "in_val_tkeep[9]",
          "in_val_tkeep[10]", "in_val_tkeep[11]", "in_val_tkeep[12]",
          "in_val_tkeep[13]", "in_val_tkeep[14]", "in_val_tkeep[15]",
          "in_val_tkeep[17]", "in_val_tkeep[18]", "in_val_tkeep[19]",
          "in_val_tkeep[20]", "in_val_tkeep[21]", "in_val_tkeep[22]",
          "in_val_tkeep[23]", "in_val_tkeep[25]", "in_val_tkeep[26]",
          "in_val_tkeep[27]", "in_val_tkeep[28]", "in_val_tkeep[29]",
          "in_val_tkeep[30]", "in_val_tkeep[31]", "in_val_tkeep[33]",
          "in_val_tkeep[34]", "in_val_tkeep[35]", "in_val_tkeep[36]",
          "in_val_tkeep[37]", "in_val_tkeep[38]", "in_val_tkeep[39]",
          "in_val_tkeep[41]", "in_val_tkeep[42]", "in_val_tkeep[43]",
          "in_val_tkeep[44]", "in_val_tkeep[45]", "in_val_tkeep[46]",
          "in_val_tkeep[47]", "in_val_tkeep[49]", "in_val_tkeep[50]",
          "in_val_tkeep[51]", "in_val_tkeep[52]", "in_val_tkeep[53]",
          "in_val_tkeep[54]", "in_val_tkeep[55]", "in_val_tkeep[57]",
          "in_val_tkeep[58]", "in_val_tkeep[59]", "in_val_tkeep[60]",
          "in_val_tkeep[61]", "in_val_tkeep[62]", "in_val_tkeep[63]"]
reason = "the interface takes whole lanes only, so one tkeep bit a lane is read"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and bits 1:0 are ignored, as the interface states"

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
