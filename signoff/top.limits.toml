# Williton-RAS top: the specification's limits
kind = "block"
kit = "asap7"
# Top logic is planned at 60,000 cells with the halving decoder, the shared state store and the
# write queues (specification, section Units). The setting is twice that, since synthesis settings
# alone move the count by half.
cells = 120000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 2.0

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

# passing bus, 500 ps each way (named entries come first: the first match binds)
[[timing.port]]
name = "cmap_in_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "cmap_out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

# contour input and control inputs 450 ps, pixel output and control outputs 400 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift: the same shares of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: 32 pixels a cycle
[[goal]]
figure = "pixels_per_cycle"
value = "bench_workload_pixels / bench_workload_cycles"
min = 32.0

# every row of up to 16 steps in 8 cycles, in each stress run
[[goal]]
figure = "bench_dr1_row_cycles"
max = 8.0

[[goal]]
figure = "bench_dr3_row_cycles"
max = 8.0

[[goal]]
figure = "bench_dr5_row_cycles"
max = 8.0

[[goal]]
figure = "bench_paced_row_cycles"
max = 8.0

[[goal]]
figure = "bench_uneven_row_cycles"
max = 8.0

# outline at RTL freeze: 601.344 x 190.890 um, eight tiles in a row over the SRAM and logic strip
[[goal]]
figure = "die_area_um2"
max = 114800.0
