include = ["signoff/top.limits.toml", "signoff/top_tile_$tile_views.toml"]
design = "designs/top.json"

# The tile's views: "routed" for sign-off, "none" for an early run before the tile has a layout
[vars]
tile_views = "routed"

[files]
synth = "build/synth/top/ras_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
