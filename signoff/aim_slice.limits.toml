kind = "block"
kit = "asap7"
cells = 35000                      # planned size corrected to the synthesized top level at depth 4 (34,831; estimate 13,000)

[limits]
ir_drop_pct = 2.0                  # top level's share of 3% a rail; partitions keep 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0                 # register-port crossing and reset inputs, one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingest, both directions
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# results, both directions
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register port, against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# eight elements a cycle on lists that fit the dispatch queue; 1% for the window's edges
[[goal]]
figure = "bench_elements_per_cycle"
min = 7.92

# accepted value beat to output staging for an element that finds its queue empty, in every run that prints it
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# rows alternating 0 and 1 key keep the same rate (design review, empty lists)
[[goal]]
figure = "bench_empty_elements_per_cycle"
min = 7.92

# bounding box of the L: 518.2 x 332.74 um at RTL freeze, grown for both partitions at their outline ceilings
[[goal]]
figure = "die_area_um2"
max = 185000
