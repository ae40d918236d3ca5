# Top power grid

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/grid_top.tcl
load_stage 2_taps

# Connect cell, memory and tile supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and the M7 to M9 mesh, with the M9 straps as the block's supply pins
# The cut pitches keep the stacked vias of M6 to M7 and M8 to M9 at the kit's via spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}[dict_args $strap_m5_top]
add_pdn_stripe -grid top -layer M6 {*}[dict_args $strap_m6_top]
add_pdn_stripe -grid top -layer M7 {*}[dict_args $strap_m7_top]
add_pdn_stripe -grid top -layer M8 {*}[dict_args $strap_m8_top]
add_pdn_stripe -grid top -layer M9 {*}[dict_args $strap_m9_top]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Land the M7 straps on the tiles' M6 supply pins
# Stretch each tile's halo across the channel to its neighbour, to keep the core grid out of the
# channels. A channel is too narrow for the M5 and M6 straps, and pdngen fills such a gap with M7
# straps too narrow for the enclosure of their V7 cuts (rule V7.M7.EN.1).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ras_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set last [expr {[llength $tile_boxes] - 1}]
for {set index 0} {$index <= $last} {incr index} {
  lassign [lindex $tile_boxes $index] left right name
  set west $macro_halo
  set east $macro_halo
  if {$index > 0} {
    set west [expr {double($left - [lindex $tile_boxes [expr {$index - 1}] 1]) / $units}]
  }
  if {$index < $last} {
    set east [expr {double([lindex $tile_boxes [expr {$index + 1}] 0] - $right) / $units}]
  }
  define_pdn_grid -name tile_$index -voltage_domains CORE -macro -instances "^$name\$" \
    -halo [list $west $macro_halo $east $macro_halo]
  add_pdn_connect -grid tile_$index -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

# Join the memories' M4 supply bars from the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 3_power_grid
