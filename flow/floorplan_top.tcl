# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/pins.tcl
source $flow_dir/grid_top.tcl

# Read the synthesized top with its memories and tiles
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design ras_top
read_sdc $::env(FLOW_SDC)

# Snap a length up to a step
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

# Find the tiles and memories by master
set block [ord::get_db_block]
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ras_tile"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  } elseif {[string match fakeram* $master]} {
    if {![regexp {(pool0|pool1|bucket|band[0-3])} [$inst getName] -> role]} {
      error "memory [$inst getName] has no known role"
    }
    dict set rams $role $inst
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8 || [dict size $rams] != 7} {
  error "found [llength $tiles] tiles and [dict size $rams] memories"
}

# Derive the die from the tile's outline
# The tile pitch is a whole number of x steps, so that every tile sits alike on the top's tracks.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set tile_pitch [snap_up [expr {$tile_width + $top_channel_min}] $top_track_step_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $top_channel_max} { error "tile channel $channel um exceeds $top_channel_max um" }
set ram_height [expr {[[[dict get $rams pool0] getMaster] getHeight] / 1000.0}]
set core_bottom [snap_up $top_margin_y $row_height]
set ram_y [snap_up $core_bottom $top_track_step_y]
set tile_x [snap_up [expr {$top_margin_x + $top_west_column}] $top_track_step_x]
set tile_y [snap_up [expr {$ram_y + $ram_height + $top_logic_strip}] $top_track_step_y]
set die_width [snap_up [expr {$tile_x + 7 * $tile_pitch + $tile_width + $top_east_column + $top_margin_x}] $top_track_step_x]
set core_top [snap_up [expr {$tile_y + $tile_height}] $row_height]
set die_height [snap_up [expr {$core_top + $top_margin_y}] $row_height]
puts [format "tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $tile_pitch $channel $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin_x $core_bottom [expr {$die_width - $top_margin_x}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $top_layers -] -clock M4-[lindex $top_layers 1]

# Place the tiles unmirrored in one row along the north edge
set index 0
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list [expr {$tile_x + $index * $tile_pitch}] $tile_y] -orientation R0 -exact
  incr index
}

# Keep repair off the wires between neighbouring tiles
# A buffer cannot sit in the channel, and one placed below the tiles doubles the wire back down and up.
set tile_wires 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} { continue }
  set between_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "ras_tile"} { set between_tiles 0; break }
  }
  if {$between_tiles} {
    $net setDoNotTouch 1
    incr tile_wires
  }
}
puts "$tile_wires wires between tiles kept as they are"

# Keep cells out of the channels between tiles
for {set index 0} {$index < 7} {incr index} {
  set left [expr {$tile_x + $index * $tile_pitch + $tile_width}]
  odb::dbBlockage_create $block [expr {round($left * 1000)}] [expr {round($tile_y * 1000)}] \
    [expr {round(($left + $channel) * 1000)}] [expr {round($core_top * 1000)}]
}

# Stand the memories upright in pairs, pin edges facing across a channel
# MY puts the pins of a memory on its east edge, R0 on its west edge.
proc place_ram {inst x orientation} {
  global ram_y
  place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orientation -exact
  return [expr {$x + [[$inst getMaster] getWidth] / 1000.0}]
}
set ram_width [expr {[[[dict get $rams pool0] getMaster] getWidth] / 1000.0}]
set pair_width [expr {2 * $ram_width + $ram_channel}]

# Widen the pools' channel so that rows survive between the halos
# The insertion forms both pools' write data late in the cycle. Without rows beside the pins its
# last gates sit above the memories and drive up to 84 um of wire down the channel.
set pool_channel [expr {max($ram_channel, $tap_row_min_width + 2 * $macro_halo + 2.0)}]

# Put the curve pools under the joint of tiles 0 and 1, the bucket table east of them
set x [snap_up [expr {$tile_x + $tile_pitch - $channel / 2 - $ram_width - $pool_channel / 2}] $tile_x_step]
set x [place_ram [dict get $rams pool0] $x MY]
set x [place_ram [dict get $rams pool1] [snap_up [expr {$x + $pool_channel}] $tile_x_step] R0]
place_ram [dict get $rams bucket] [snap_up [expr {$x + $ram_channel}] $tile_x_step] R0

# Put the band buffers under the joint of tiles 5 and 6
# The curve unit and decoder then keep one strip west of the band buffers. Centred under tile 4,
# the buffers split the curve unit, whose wires to its east part crossed them on M6 alone and
# overflowed global routing (212% at the buffers' east edge).
set group_width [expr {2 * $pair_width + $ram_group_gap}]
set x [snap_up [expr {$tile_x + 6 * $tile_pitch - $channel / 2 - $group_width / 2}] $tile_x_step]
set x [place_ram [dict get $rams band0] $x MY]
set x [place_ram [dict get $rams band1] [snap_up [expr {$x + $ram_channel}] $tile_x_step] R0]
set x [place_ram [dict get $rams band2] [snap_up [expr {$x + $ram_group_gap}] $tile_x_step] MY]
place_ram [dict get $rams band3] [snap_up [expr {$x + $ram_channel}] $tile_x_step] R0

# Find a tile pin's height on the die
proc tile_pin_height {tile pin} {
  set box [[[$tile getMaster] findMTerm $pin] getBBox]
  lassign [$tile getLocation] x y
  return [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]
}

# Find the layer of a tile pin
proc tile_pin_layer {tile pin} {
  set mpin [lindex [[[$tile getMaster] findMTerm $pin] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

# Line the passing bus up with tile 0's west pins and tile 7's east pins
foreach port [concat [port_bits cmap_in_valid] [port_bits cmap_in_data]] {
  set pin [string map {cmap_in_ west_cmap_} $port]
  edge_pin $port [tile_pin_layer [lindex $tiles 0] $pin] west [tile_pin_height [lindex $tiles 0] $pin]
}
foreach port [concat [port_bits cmap_out_valid] [port_bits cmap_out_data]] {
  set pin [string map {cmap_out_ east_cmap_} $port]
  edge_pin $port [tile_pin_layer [lindex $tiles 7] $pin] east [tile_pin_height [lindex $tiles 7] $pin]
}

# Spread the contour input below the tiles, with rst_n beside ctr_ready
set low [expr {$ram_y + 2.0}]
set high [expr {$tile_y - 2.0}]
set m4_tracks [layer_tracks M4 $low $high]
set contour [concat ctr_valid [port_bits ctr_type] [port_bits ctr_data]]
set heights [spread $m4_tracks [expr {[llength $contour] + 2}]]
set ready_y [lindex $heights 0]
edge_pin ctr_ready M4 west $ready_y
edge_pin rst_n M4 west [lindex $m4_tracks [expr {[lsearch -exact $m4_tracks $ready_y] + 2}]]
foreach port $contour y [lrange $heights 2 end] {
  edge_pin $port M4 west $y
}

# Spread pixel output under tiles 3 to 7 between the supply straps, clock in the middle
set m5_bands [strap_bands $strap_m5_top $top_margin_x $die_width]
set m7_bands [strap_bands $strap_m7_top $top_margin_x $die_width]
set left [expr {$tile_x + 3 * $tile_pitch}]
set right [expr {$tile_x + 7 * $tile_pitch + $tile_width}]
set m5_tracks [free_tracks [layer_tracks M5 $left $right] $m5_bands 0.1]
set m7_tracks [free_tracks [layer_tracks M7 $left $right] $m7_bands 0.1]
set pixel_bits [port_bits pix_data]
set half [expr {[llength $pixel_bits] / 2}]
set south [concat {pix_valid pix_ready} [lrange $pixel_bits 0 [expr {$half - 1}]] clk [lrange $pixel_bits $half end]]
set index 0
foreach port $south x [spread $m5_tracks [llength $south]] {
  if {[string match pix_data* $port] && $index % 2} {
    edge_pin $port M7 south [nearest_track $m7_tracks $x]
  } else {
    edge_pin $port M5 south $x
  }
  incr index
}

# Spread scan and status under tiles 0 and 1
set left [expr {$tile_x + 1.0}]
set right [expr {$tile_x + $tile_pitch + $tile_width}]
set control [concat scan_en [port_bits scan_in] [port_bits scan_out] [port_bits stat_contract] \
  [port_bits stat_overflow] [port_bits stat_dropped] [port_bits stat_idle]]
set m5_tracks [free_tracks [layer_tracks M5 $left $right] $m5_bands 0.1]
foreach port $control x [spread $m5_tracks [llength $control]] {
  edge_pin $port M5 south $x
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 1_floorplan
