# Top supply straps

# Halve the tile's M5 strap pitch at the top
# Rows that end at a memory's halo otherwise draw up to 5 um of M1 and M2 rail from the last strap,
# and the bucket table, 8.36 um wide, had a single strap of each net across its M4 supply bars.
# Keep the tile's strap offset, for the same M3 gaps
set strap_m5_top {width 0.120 spacing 0.072 pitch 2.700 offset 0.276}
set strap_m6_top $strap_m6

# Put an M7 pair every 5.4 um, so that one crosses every memory and twice as many land on the tiles
set strap_m7_top {width 0.544 spacing 0.256 pitch 5.400 offset 1.000}

# Take M8 and M9 straps of the widest the kit allows
# M8 and M9 carry supply alone. M9 keeps the pitch of the bumps' feed points, and M8 is packed as
# close as its wide-metal spacing of 1.0 um allows with margin.
set strap_m8_top {width 2.000 spacing 1.600 pitch 7.200 offset 2.000}
set strap_m9_top {width 2.000 spacing 1.600 pitch 10.800 offset 2.000}
