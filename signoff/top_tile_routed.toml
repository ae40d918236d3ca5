# The routed tile, as the top's macro
[[macro]]
name = "ras_tile"
lef = "build/tile/views/ras_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/ras_tile_slow.lib", typical = "build/tile/views/ras_tile_typical.lib", fast = "build/tile/views/ras_tile_fast.lib" }
