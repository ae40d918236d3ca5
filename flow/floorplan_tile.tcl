# Tile floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/pins.tcl

# Read the synthesized tile
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design ras_tile
read_sdc $::env(FLOW_SDC)

# Sum the cell area of the netlist
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Size the core for the starting utilization and the tile's shape
set core_area [expr {$cell_area / $tile_utilization}]
set core_width [expr {sqrt($core_area / $tile_aspect)}]
set die_width [expr {$tile_x_step * round(($core_width + 2 * $tile_margin_x) / $tile_x_step)}]
set core_width [expr {$die_width - 2 * $tile_margin_x}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_height [expr {$core_height + 2 * $tile_margin_y}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_margin_x $tile_margin_y [expr {$die_width - $tile_margin_x}] [expr {$die_height - $tile_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Set routing layers
set_routing_layers -signal [join $tile_layers -] -clock M4-[lindex $tile_layers 1]

# Find the edge ports in their fixed order
set edge_fields {
  cmap_valid cmap_data lane_valid lane_winding lane_x0 lane_y0 lane_x1 lane_y1 lane_slope
  row_end row_apply carry cfg_valid cfg_hop cfg_data scan
}
set bus_pins {}
set lane_pins {}
set scan_pins {}
foreach field $edge_fields {
  set west [port_bits west_$field]
  set east [port_bits east_$field]
  if {[llength $west] == 0 || [llength $west] != [llength $east]} {
    error "edge field $field: [llength $west] west and [llength $east] east bits"
  }
  foreach west_bit $west east_bit $east {
    switch -glob $field {
      cmap_* { lappend bus_pins [list $west_bit $east_bit] }
      scan   { lappend scan_pins [list $west_bit $east_bit] }
      default { lappend lane_pins [list $west_bit $east_bit] }
    }
  }
}
set known [expr {2 * ([llength $bus_pins] + [llength $lane_pins] + [llength $scan_pins])}]
set edge_total 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(west|east)_} [$bterm getName]]} { incr edge_total }
}
if {$edge_total != $known} { error "$edge_total edge ports, $known in the field list" }

# Keep edge pins clear of the corners
set corner_clearance 2.0
set low [expr {$tile_margin_y + $corner_clearance}]
set high [expr {$die_height - $tile_margin_y - $corner_clearance}]

# Spread the passing bus over M6 between the supply straps
set m6_bands [strap_bands $strap_m6 $tile_margin_y $core_height]
set m6_tracks [free_tracks [layer_tracks M6 $low $high] $m6_bands 0.1]
foreach pair $bus_pins y [spread $m6_tracks [llength $bus_pins]] {
  edge_pin [lindex $pair 0] M6 west $y
  edge_pin [lindex $pair 1] M6 east $y
}

# Put each scan chain's pins at the middle of its quarter of the core
set m4_tracks [layer_tracks M4 $low $high]
set scan_heights {}
set chain 0
foreach pair $scan_pins {
  set target [expr {$tile_margin_y + ($chain + 0.5) * $core_height / [llength $scan_pins]}]
  set y [nearest_track $m4_tracks $target]
  edge_pin [lindex $pair 0] M4 west $y
  edge_pin [lindex $pair 1] M4 east $y
  lappend scan_heights $y
  incr chain
}

# Spread lanes, row control, carry and configuration over M4, north to south
set m4_tracks [lreverse [drop_near $m4_tracks $scan_heights 0.5]]
foreach pair $lane_pins y [spread $m4_tracks [llength $lane_pins]] {
  edge_pin [lindex $pair 0] M4 west $y
  edge_pin [lindex $pair 1] M4 east $y
}

# Spread the row output along the south edge, control in the middle
set row_bits [port_bits pix_data]
set half [expr {[llength $row_bits] / 2}]
set south [concat [lrange $row_bits 0 [expr {$half - 1}]] {pix_valid hold scan_en clk rst_n} [lrange $row_bits $half end]]
set left [expr {$tile_margin_x + $corner_clearance}]
set right [expr {$die_width - $tile_margin_x - $corner_clearance}]
set m5_bands [strap_bands $strap_m5 $tile_margin_x $core_width]
set m5_tracks [free_tracks [layer_tracks M5 $left $right] $m5_bands 0.1]
set m3_tracks [layer_tracks M3 $left $right]
set index 0
foreach name $south x [spread $m5_tracks [llength $south]] {
  if {![string match pix_data* $name] || $index % 2 == 0} {
    edge_pin $name M5 south $x
  } else {
    edge_pin $name M3 south [nearest_track $m3_tracks $x]
  }
  incr index
}

save_stage 1_floorplan
