include = ["signoff/top.limits.toml", "signoff/top_tile_$tile_views.toml"]
design = "designs/top.json"

# The tile's views: "routed" for sign-off, "none" for an early run before the tile has a layout
[vars]
tile_views = "routed"
synth_top = "build/synth/top"

[files]
synth = "$synth_top/ras_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The block is fed from a checkerboard of 16 um bumps, 43.2 um apart in both directions, VDD and
# VSS alternating. Each bump feeds the M9 straps of its own rail that lie under its pad, at five
# points along the pad.
[power]
sources.VDD = [
  ["M9", 18.128, 22.0], ["M9", 18.128, 26.0], ["M9", 18.128, 30.0], ["M9", 18.128, 34.0], ["M9", 18.128, 38.0], ["M9", 28.928, 22.0], ["M9", 28.928, 26.0], ["M9", 28.928, 30.0], ["M9", 28.928, 34.0], ["M9", 28.928, 38.0],
  ["M9", 104.528, 22.0], ["M9", 104.528, 26.0], ["M9", 104.528, 30.0], ["M9", 104.528, 34.0], ["M9", 104.528, 38.0], ["M9", 115.328, 22.0], ["M9", 115.328, 26.0], ["M9", 115.328, 30.0], ["M9", 115.328, 34.0], ["M9", 115.328, 38.0],
  ["M9", 190.928, 22.0], ["M9", 190.928, 26.0], ["M9", 190.928, 30.0], ["M9", 190.928, 34.0], ["M9", 190.928, 38.0], ["M9", 201.728, 22.0], ["M9", 201.728, 26.0], ["M9", 201.728, 30.0], ["M9", 201.728, 34.0], ["M9", 201.728, 38.0],
  ["M9", 277.328, 22.0], ["M9", 277.328, 26.0], ["M9", 277.328, 30.0], ["M9", 277.328, 34.0], ["M9", 277.328, 38.0], ["M9", 288.128, 22.0], ["M9", 288.128, 26.0], ["M9", 288.128, 30.0], ["M9", 288.128, 34.0], ["M9", 288.128, 38.0],
  ["M9", 363.728, 22.0], ["M9", 363.728, 26.0], ["M9", 363.728, 30.0], ["M9", 363.728, 34.0], ["M9", 363.728, 38.0], ["M9", 374.528, 22.0], ["M9", 374.528, 26.0], ["M9", 374.528, 30.0], ["M9", 374.528, 34.0], ["M9", 374.528, 38.0],
  ["M9", 450.128, 22.0], ["M9", 450.128, 26.0], ["M9", 450.128, 30.0], ["M9", 450.128, 34.0], ["M9", 450.128, 38.0], ["M9", 460.928, 22.0], ["M9", 460.928, 26.0], ["M9", 460.928, 30.0], ["M9", 460.928, 34.0], ["M9", 460.928, 38.0],
  ["M9", 536.528, 22.0], ["M9", 536.528, 26.0], ["M9", 536.528, 30.0], ["M9", 536.528, 34.0], ["M9", 536.528, 38.0], ["M9", 547.328, 22.0], ["M9", 547.328, 26.0], ["M9", 547.328, 30.0], ["M9", 547.328, 34.0], ["M9", 547.328, 38.0],
  ["M9", 61.328, 65.2], ["M9", 61.328, 69.2], ["M9", 61.328, 73.2], ["M9", 61.328, 77.2], ["M9", 61.328, 81.2], ["M9", 72.128, 65.2], ["M9", 72.128, 69.2], ["M9", 72.128, 73.2], ["M9", 72.128, 77.2], ["M9", 72.128, 81.2],
  ["M9", 147.728, 65.2], ["M9", 147.728, 69.2], ["M9", 147.728, 73.2], ["M9", 147.728, 77.2], ["M9", 147.728, 81.2], ["M9", 158.528, 65.2], ["M9", 158.528, 69.2], ["M9", 158.528, 73.2], ["M9", 158.528, 77.2], ["M9", 158.528, 81.2],
  ["M9", 234.128, 65.2], ["M9", 234.128, 69.2], ["M9", 234.128, 73.2], ["M9", 234.128, 77.2], ["M9", 234.128, 81.2], ["M9", 244.928, 65.2], ["M9", 244.928, 69.2], ["M9", 244.928, 73.2], ["M9", 244.928, 77.2], ["M9", 244.928, 81.2],
  ["M9", 320.528, 65.2], ["M9", 320.528, 69.2], ["M9", 320.528, 73.2], ["M9", 320.528, 77.2], ["M9", 320.528, 81.2], ["M9", 331.328, 65.2], ["M9", 331.328, 69.2], ["M9", 331.328, 73.2], ["M9", 331.328, 77.2], ["M9", 331.328, 81.2],
  ["M9", 406.928, 65.2], ["M9", 406.928, 69.2], ["M9", 406.928, 73.2], ["M9", 406.928, 77.2], ["M9", 406.928, 81.2], ["M9", 417.728, 65.2], ["M9", 417.728, 69.2], ["M9", 417.728, 73.2], ["M9", 417.728, 77.2], ["M9", 417.728, 81.2],
  ["M9", 493.328, 65.2], ["M9", 493.328, 69.2], ["M9", 493.328, 73.2], ["M9", 493.328, 77.2], ["M9", 493.328, 81.2], ["M9", 504.128, 65.2], ["M9", 504.128, 69.2], ["M9", 504.128, 73.2], ["M9", 504.128, 77.2], ["M9", 504.128, 81.2],
  ["M9", 579.728, 65.2], ["M9", 579.728, 69.2], ["M9", 579.728, 73.2], ["M9", 579.728, 77.2], ["M9", 579.728, 81.2], ["M9", 590.528, 65.2], ["M9", 590.528, 69.2], ["M9", 590.528, 73.2], ["M9", 590.528, 77.2], ["M9", 590.528, 81.2],
  ["M9", 18.128, 108.4], ["M9", 18.128, 112.4], ["M9", 18.128, 116.4], ["M9", 18.128, 120.4], ["M9", 18.128, 124.4], ["M9", 28.928, 108.4], ["M9", 28.928, 112.4], ["M9", 28.928, 116.4], ["M9", 28.928, 120.4], ["M9", 28.928, 124.4],
  ["M9", 104.528, 108.4], ["M9", 104.528, 112.4], ["M9", 104.528, 116.4], ["M9", 104.528, 120.4], ["M9", 104.528, 124.4], ["M9", 115.328, 108.4], ["M9", 115.328, 112.4], ["M9", 115.328, 116.4], ["M9", 115.328, 120.4], ["M9", 115.328, 124.4],
  ["M9", 190.928, 108.4], ["M9", 190.928, 112.4], ["M9", 190.928, 116.4], ["M9", 190.928, 120.4], ["M9", 190.928, 124.4], ["M9", 201.728, 108.4], ["M9", 201.728, 112.4], ["M9", 201.728, 116.4], ["M9", 201.728, 120.4], ["M9", 201.728, 124.4],
  ["M9", 277.328, 108.4], ["M9", 277.328, 112.4], ["M9", 277.328, 116.4], ["M9", 277.328, 120.4], ["M9", 277.328, 124.4], ["M9", 288.128, 108.4], ["M9", 288.128, 112.4], ["M9", 288.128, 116.4], ["M9", 288.128, 120.4], ["M9", 288.128, 124.4],
  ["M9", 363.728, 108.4], ["M9", 363.728, 112.4], ["M9", 363.728, 116.4], ["M9", 363.728, 120.4], ["M9", 363.728, 124.4], ["M9", 374.528, 108.4], ["M9", 374.528, 112.4], ["M9", 374.528, 116.4], ["M9", 374.528, 120.4], ["M9", 374.528, 124.4],
  ["M9", 450.128, 108.4], ["M9", 450.128, 112.4], ["M9", 450.128, 116.4], ["M9", 450.128, 120.4], ["M9", 450.128, 124.4], ["M9", 460.928, 108.4], ["M9", 460.928, 112.4], ["M9", 460.928, 116.4], ["M9", 460.928, 120.4], ["M9", 460.928, 124.4],
  ["M9", 536.528, 108.4], ["M9", 536.528, 112.4], ["M9", 536.528, 116.4], ["M9", 536.528, 120.4], ["M9", 536.528, 124.4], ["M9", 547.328, 108.4], ["M9", 547.328, 112.4], ["M9", 547.328, 116.4], ["M9", 547.328, 120.4], ["M9", 547.328, 124.4],
  ["M9", 61.328, 151.6], ["M9", 61.328, 155.6], ["M9", 61.328, 159.6], ["M9", 61.328, 163.6], ["M9", 61.328, 167.6], ["M9", 72.128, 151.6], ["M9", 72.128, 155.6], ["M9", 72.128, 159.6], ["M9", 72.128, 163.6], ["M9", 72.128, 167.6],
  ["M9", 147.728, 151.6], ["M9", 147.728, 155.6], ["M9", 147.728, 159.6], ["M9", 147.728, 163.6], ["M9", 147.728, 167.6], ["M9", 158.528, 151.6], ["M9", 158.528, 155.6], ["M9", 158.528, 159.6], ["M9", 158.528, 163.6], ["M9", 158.528, 167.6],
  ["M9", 234.128, 151.6], ["M9", 234.128, 155.6], ["M9", 234.128, 159.6], ["M9", 234.128, 163.6], ["M9", 234.128, 167.6], ["M9", 244.928, 151.6], ["M9", 244.928, 155.6], ["M9", 244.928, 159.6], ["M9", 244.928, 163.6], ["M9", 244.928, 167.6],
  ["M9", 320.528, 151.6], ["M9", 320.528, 155.6], ["M9", 320.528, 159.6], ["M9", 320.528, 163.6], ["M9", 320.528, 167.6], ["M9", 331.328, 151.6], ["M9", 331.328, 155.6], ["M9", 331.328, 159.6], ["M9", 331.328, 163.6], ["M9", 331.328, 167.6],
  ["M9", 406.928, 151.6], ["M9", 406.928, 155.6], ["M9", 406.928, 159.6], ["M9", 406.928, 163.6], ["M9", 406.928, 167.6], ["M9", 417.728, 151.6], ["M9", 417.728, 155.6], ["M9", 417.728, 159.6], ["M9", 417.728, 163.6], ["M9", 417.728, 167.6],
  ["M9", 493.328, 151.6], ["M9", 493.328, 155.6], ["M9", 493.328, 159.6], ["M9", 493.328, 163.6], ["M9", 493.328, 167.6], ["M9", 504.128, 151.6], ["M9", 504.128, 155.6], ["M9", 504.128, 159.6], ["M9", 504.128, 163.6], ["M9", 504.128, 167.6],
  ["M9", 579.728, 151.6], ["M9", 579.728, 155.6], ["M9", 579.728, 159.6], ["M9", 579.728, 163.6], ["M9", 579.728, 167.6], ["M9", 590.528, 151.6], ["M9", 590.528, 155.6], ["M9", 590.528, 159.6], ["M9", 590.528, 163.6], ["M9", 590.528, 167.6],
]
sources.VSS = [
  ["M9", 68.528, 22.0], ["M9", 68.528, 26.0], ["M9", 68.528, 30.0], ["M9", 68.528, 34.0], ["M9", 68.528, 38.0],
  ["M9", 154.928, 22.0], ["M9", 154.928, 26.0], ["M9", 154.928, 30.0], ["M9", 154.928, 34.0], ["M9", 154.928, 38.0],
  ["M9", 241.328, 22.0], ["M9", 241.328, 26.0], ["M9", 241.328, 30.0], ["M9", 241.328, 34.0], ["M9", 241.328, 38.0],
  ["M9", 327.728, 22.0], ["M9", 327.728, 26.0], ["M9", 327.728, 30.0], ["M9", 327.728, 34.0], ["M9", 327.728, 38.0],
  ["M9", 414.128, 22.0], ["M9", 414.128, 26.0], ["M9", 414.128, 30.0], ["M9", 414.128, 34.0], ["M9", 414.128, 38.0],
  ["M9", 500.528, 22.0], ["M9", 500.528, 26.0], ["M9", 500.528, 30.0], ["M9", 500.528, 34.0], ["M9", 500.528, 38.0],
  ["M9", 586.928, 22.0], ["M9", 586.928, 26.0], ["M9", 586.928, 30.0], ["M9", 586.928, 34.0], ["M9", 586.928, 38.0],
  ["M9", 25.328, 65.2], ["M9", 25.328, 69.2], ["M9", 25.328, 73.2], ["M9", 25.328, 77.2], ["M9", 25.328, 81.2],
  ["M9", 111.728, 65.2], ["M9", 111.728, 69.2], ["M9", 111.728, 73.2], ["M9", 111.728, 77.2], ["M9", 111.728, 81.2],
  ["M9", 198.128, 65.2], ["M9", 198.128, 69.2], ["M9", 198.128, 73.2], ["M9", 198.128, 77.2], ["M9", 198.128, 81.2],
  ["M9", 284.528, 65.2], ["M9", 284.528, 69.2], ["M9", 284.528, 73.2], ["M9", 284.528, 77.2], ["M9", 284.528, 81.2],
  ["M9", 370.928, 65.2], ["M9", 370.928, 69.2], ["M9", 370.928, 73.2], ["M9", 370.928, 77.2], ["M9", 370.928, 81.2],
  ["M9", 457.328, 65.2], ["M9", 457.328, 69.2], ["M9", 457.328, 73.2], ["M9", 457.328, 77.2], ["M9", 457.328, 81.2],
  ["M9", 543.728, 65.2], ["M9", 543.728, 69.2], ["M9", 543.728, 73.2], ["M9", 543.728, 77.2], ["M9", 543.728, 81.2],
  ["M9", 68.528, 108.4], ["M9", 68.528, 112.4], ["M9", 68.528, 116.4], ["M9", 68.528, 120.4], ["M9", 68.528, 124.4],
  ["M9", 154.928, 108.4], ["M9", 154.928, 112.4], ["M9", 154.928, 116.4], ["M9", 154.928, 120.4], ["M9", 154.928, 124.4],
  ["M9", 241.328, 108.4], ["M9", 241.328, 112.4], ["M9", 241.328, 116.4], ["M9", 241.328, 120.4], ["M9", 241.328, 124.4],
  ["M9", 327.728, 108.4], ["M9", 327.728, 112.4], ["M9", 327.728, 116.4], ["M9", 327.728, 120.4], ["M9", 327.728, 124.4],
  ["M9", 414.128, 108.4], ["M9", 414.128, 112.4], ["M9", 414.128, 116.4], ["M9", 414.128, 120.4], ["M9", 414.128, 124.4],
  ["M9", 500.528, 108.4], ["M9", 500.528, 112.4], ["M9", 500.528, 116.4], ["M9", 500.528, 120.4], ["M9", 500.528, 124.4],
  ["M9", 586.928, 108.4], ["M9", 586.928, 112.4], ["M9", 586.928, 116.4], ["M9", 586.928, 120.4], ["M9", 586.928, 124.4],
  ["M9", 25.328, 151.6], ["M9", 25.328, 155.6], ["M9", 25.328, 159.6], ["M9", 25.328, 163.6], ["M9", 25.328, 167.6],
  ["M9", 111.728, 151.6], ["M9", 111.728, 155.6], ["M9", 111.728, 159.6], ["M9", 111.728, 163.6], ["M9", 111.728, 167.6],
  ["M9", 198.128, 151.6], ["M9", 198.128, 155.6], ["M9", 198.128, 159.6], ["M9", 198.128, 163.6], ["M9", 198.128, 167.6],
  ["M9", 284.528, 151.6], ["M9", 284.528, 155.6], ["M9", 284.528, 159.6], ["M9", 284.528, 163.6], ["M9", 284.528, 167.6],
  ["M9", 370.928, 151.6], ["M9", 370.928, 155.6], ["M9", 370.928, 159.6], ["M9", 370.928, 163.6], ["M9", 370.928, 167.6],
  ["M9", 457.328, 151.6], ["M9", 457.328, 155.6], ["M9", 457.328, 159.6], ["M9", 457.328, 163.6], ["M9", 457.328, 167.6],
  ["M9", 543.728, 151.6], ["M9", 543.728, 155.6], ["M9", 543.728, 159.6], ["M9", 543.728, 163.6], ["M9", 543.728, 167.6],
]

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

[[allow]]
what = "latch"
names = ["g_scan_head*"]
reason = "chains 0 to 3 enter tile 0 from scan_in through a lockup latch beside each input pin, so that the tile's first scan flop takes its data half a cycle after the top's clock edge, across the skew between the top's tree and the tile's"

# The kit's deck leaves out the manual's gaps at short edges on M1 to M3
[decks]
own = ["rules/short_edge_gaps.drc"]
