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
