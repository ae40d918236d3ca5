# Flow settings

# Locate inputs and outputs
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results

# Set run controls
set_thread_count 4
set placement_seed 1

# Kit views at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# Memories and the hardened tile
set macro_lefs {}
set macro_libs {}
if {$level eq "top"} {
  foreach ram {fakeram_256x128 fakeram7_256x32} {
    lappend macro_lefs $platform_dir/lef/$ram.lef
    lappend macro_libs $platform_dir/lib/NLDM/$ram.lib
  }
  lappend macro_lefs $::env(FLOW_TILE_LEF)
  lappend macro_libs $::env(FLOW_TILE_LIB)
}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set tile_utilization 0.56
set tile_aspect 1.4
# Tile sides snap to these steps, so that every tile pitch keeps the top's tracks and sites.
set tile_x_step 0.432
set tile_margin_x 0.864
set tile_margin_y 0.810
set top_margin_x 1.728
set top_margin_y 1.620
set top_track_step_x 1.728
set top_track_step_y 0.192
set top_channel_min 4.0
set top_channel_max 10.0
set top_west_column 20.0
set top_east_column 15.0
set top_logic_strip 12.0
set ram_channel 16.0
set ram_group_gap 10.0

# Routing layers
set tile_layers {M2 M6}
set top_layers {M2 M7}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.800 offset 1.000}
set strap_m8 {width 1.600 spacing 1.600 pitch 21.600 offset 2.000}
set strap_m9 {width 1.600 spacing 1.600 pitch 21.600 offset 2.000}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Taps and halos
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set tap_row_min_width 14.0

# Placement
set place_density [dict get {tile 0.70 top 0.50} $level]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# Routing estimate
set route_adjustment 0.25

# Scan
set scan_chains_tile 4
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Load a saved stage with its libraries and constraints
proc load_stage {name} {
  global slow_libs macro_libs results platform_dir
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
  read_db $results/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  puts "saved $results/$name.odb"
}

# Turn a strap dictionary into stripe options
proc dict_args {strap} {
  set args {}
  dict for {key value} $strap { lappend args -$key $value }
  return $args
}
