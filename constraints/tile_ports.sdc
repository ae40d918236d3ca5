# Tile port budgets

# A lane or passing-bus hop runs from a register in one tile, across that tile and the channel, to
# the register at the same place in the next tile, within 400 ps. The sending tile gets 250 ps from
# its clock to the east pin, the channel 20 ps, and the receiving tile 130 ps from the west pin to
# setup. The carry's 16-bit add with its input wiring took 430 ps at the slow corner with the droop
# derate, more than the 330 ps that a 600 ps hop leaves, so the receiving tile gets 550 ps and the
# carry hop 820 ps of the 970 ps. Hold and
# reset come from one register in the top, whose wiring across the die takes half of their 600 ps,
# so the tile keeps 300 ps. The row output also gets 300 ps before the gather in the top. A maximum
# delay is the 970 ps left after setup uncertainty less the tile's share, scaled with the period.
# Every input comes from a register, so its minimum delay is the fastest clock-to-output of the
# flip-flops in use (24 ps, SLVT at FF), rounded down.
set scale [expr {$clock_period / 1000.0}]
set usable 970
set west_share 130
set carry_share 550
set east_share 250
set south_share 300
set input_min 20

# Time the inputs from the west neighbour
set west [get_ports {west_cmap_* west_lane_* west_row_* west_cfg_*}]
set_input_delay {*}$outside -max [expr {($usable - $west_share) * $scale}] $west
set_input_delay {*}$outside -min $input_min $west
set_input_delay {*}$outside -max [expr {($usable - $carry_share) * $scale}] [get_ports west_carry*]
set_input_delay {*}$outside -min $input_min [get_ports west_carry*]

# Time the outputs to the east neighbour
set east [get_ports {east_cmap_* east_lane_* east_row_* east_cfg_* east_carry*}]
set_output_delay {*}$outside -max [expr {($usable - $east_share) * $scale}] $east
set_output_delay {*}$outside -min 0 $east

# Each chain leaves through a lockup latch that opens on the falling edge, so a scan hop has only
# the second half of the cycle. The sender keeps 250 ps after the falling edge for the latch and its
# wire, the receiver 250 ps for its wire to the first scan flop anywhere in the tile.
set scan_share 250
set_output_delay {*}$outside -max [expr {$scan_share * $scale}] [get_ports east_scan*]
set_output_delay {*}$outside -min 0 [get_ports east_scan*]
set_input_delay {*}$outside -max [expr {($clock_period / 2.0) + $scan_share * $scale}] [get_ports west_scan*]
set_input_delay {*}$outside -min $input_min [get_ports west_scan*]

# Time the controls from the top
set controls [get_ports {hold rst_n scan_en}]
set_input_delay {*}$outside -max [expr {($usable - $south_share) * $scale}] $controls
set_input_delay {*}$outside -min $input_min $controls

# Time the row output to the gather
set_output_delay {*}$outside -max [expr {($usable - $south_share) * $scale}] [get_ports pix_*]
set_output_delay {*}$outside -min 0 [get_ports pix_*]
