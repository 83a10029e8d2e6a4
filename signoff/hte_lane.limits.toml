# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze, sized for 54% utilization with the SRAMs counted (204.768 x 119.880 um)
[[goal]]
figure = "die_area_um2"
max = 24550
