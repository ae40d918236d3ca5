include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/synth/tile/ras_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["west_scan*", "east_scan*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Port budgets of the tile, as the tile constraints derive them from the hop budgets
[[timing.port]]
name = "west_carry*"
modes = ["func"]
input_ns = [0.02, 0.42]

[[timing.port]]
name = "west_scan*"
modes = ["func"]
input_ns = [0.02, 0.75]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.02, 0.84]

[[timing.port]]
name = "east_scan*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_carry*"
modes = ["shift"]
input_pct = [0.2, 42.0]

[[timing.port]]
name = "west_scan*"
modes = ["shift"]
input_pct = [0.2, 75.0]

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_pct = [0.2, 84.0]

[[timing.port]]
name = "east_scan*"
modes = ["shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_pct = [0.0, 72.0]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_pct = [0.0, 67.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.2, 67.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan*_lockup"]
reason = "each scan chain ends in a lockup latch before its east pin, so that the next tile's first scan flop holds its data across the clock skew between tiles"

# The kit's deck leaves out the manual's gaps at short edges on M1 to M3
[decks]
own = ["rules/short_edge_gaps.drc"]
