# The tile before it has a layout: its RTL's ports and no timing arcs
[[macro]]
name = "ras_tile"
