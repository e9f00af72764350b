kind = "block"
kit = "asap7"
cells = 42000                      # twice the partition's estimate of 21,000

[limits]
ir_drop_pct = 1.0                  # partition's share of 3% a rail; the top level keeps 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline for 54% utilization (102.6 x 113.7 um at RTL freeze), with room for a wider dealt bus
[[goal]]
figure = "die_area_um2"
max = 12500
