include = "signoff/top.limits.toml"
design = "designs/top.json"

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

[[macro]]
name = "ras_tile"
lef = "build/tile/views/ras_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/ras_tile_slow.lib", typical = "build/tile/views/ras_tile_typical.lib", fast = "build/tile/views/ras_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
