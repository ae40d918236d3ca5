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

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# List the kit's Liberty files of one corner (SS, TT or FF)
# The FF corner has a second, later SIMPLE_RVT file, so every file is named by its release.
proc kit_libs {corner} {
  global platform_dir
  set libs {}
  foreach flavor {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [kit_libs SS]
set corner_codes {slow SS typical TT fast FF}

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
# Start the M5 straps (VSS first) 0.276 um from the core edge, so that every end of the 90 nm M3
# bars in their via stacks to the rails lies either 9 nm or less from a wire on the nearest M3
# track, which the router then leaves empty, or 27 nm or more from it. The kit asks 25 nm from a
# short edge to a long one (ASAP7 PDK Design Rule Manual, section 3.12, rule M1.S.2, which holds
# for M3 too), and the router keeps only 18 nm from a bar's end.
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.276}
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
# Once the chains are stitched, repairs may size the scan flops too.
set stitched_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# Clock tree
# Tree buffers come from one LVT family, so that every branch scales alike between corners.
set flow_corners {slow fast}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set clock_gate_group 16
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_sink_slew 60
set setup_margin 10
set hold_margin 8

# Routing estimate
set route_adjustment 0.25

# Detailed routing and fill
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan
set scan_chains_tile 4
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Load a saved stage with its libraries and constraints
# Each named corner gets the kit's cells of its own and shares the macros' views.
proc load_stage {name {corners slow}} {
  global macro_libs results platform_dir corner_codes
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    foreach lib [concat [kit_libs [dict get $corner_codes $corner]] $macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $results/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

# Give scan_en the shift period for setup
# The flow reads the functional constraints with scan_en free, so that hold repair covers the
# shift paths. scan_en never changes within a mode (sign-off holds it at 0 in the functional mode
# and at 1 in shift), so its setup paths only matter when shift starts, with the clock at a tenth
# of the functional rate. Sign-off's constraints carry no such exception.
proc relax_scan_enable {} {
  if {[llength [get_ports -quiet scan_en]] == 0} { return }
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Save a stage as database and DEF
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  puts "saved $results/$name.odb"
}

# Print the worst setup and hold slack over the loaded corners
proc report_figures {stage} {
  puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Turn a strap dictionary into stripe options
proc dict_args {strap} {
  set args {}
  dict for {key value} $strap { lappend args -$key $value }
  return $args
}

# Call a hook of the layout tool, where it has a command of its own for a step
# FLOW_HOOKS names the file of hook_NAME procs. A step whose hook is missing goes on without it.
proc hook {name args} {
  if {[info commands ::hook_$name] eq ""} { return "" }
  return [::hook_$name {*}$args]
}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
