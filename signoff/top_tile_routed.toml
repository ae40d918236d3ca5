# The routed tile, as the top's macro, from the copy that the top was laid out with
[[macro]]
name = "ras_tile"
lef = "build/top/tileviews/ras_tile.lef"
gds = "build/top/tileviews/ras_tile.gds"
lib = { slow = "build/top/tileviews/ras_tile_slow.lib", typical = "build/top/tileviews/ras_tile_typical.lib", fast = "build/top/tileviews/ras_tile_fast.lib" }
