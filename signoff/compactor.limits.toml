kind = "block"
kit = "asap7"
cells = 60000                      # planned size corrected to the synthesized partition (59,301; estimate 20,000)

[limits]
ir_drop_pct = 1.0                  # partition's share of 3% a rail; the top level keeps 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0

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

# outline for 46% utilization of the netlist with row credits (21,365 um2 synthesized)
[[goal]]
figure = "die_area_um2"
max = 48500
