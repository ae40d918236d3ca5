# Williton-RAS tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 66.096 x 91.530 um, 1.4:1 at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6050.0
