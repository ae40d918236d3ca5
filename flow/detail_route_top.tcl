# Top detailed routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_top.tcl
set ::clock_tree_built 1
load_top_stage 9_global_route
relax_scan_enable
set_dont_use $stitched_dont_use_cells
file mkdir $results/reports

# Route signals and clocks up to M7
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex $top_signal_layers 0] -top_routing_layer [lindex $top_signal_layers 1] -verbose 1

# Extract the wires into the timer
proc extract_for_timing {} {
  global platform_dir results
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/10_detail_route.spef
  read_spef $results/10_detail_route.spef
}

# Line the trunk up with the register tree on extracted wires, and route the delay cells
# Estimates before detailed routing put the register tree some 35 ps later than extraction does,
# and the trunk some 20 ps later, so the two are lined up only here.
global_route -start_incremental
set delays [balance_trunk extract_for_timing]
global_route -end_incremental
if {$delays > 0} {
  detailed_route -output_drc $results/reports/route_drc_trunk.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer [lindex $top_signal_layers 0] -top_routing_layer [lindex $top_signal_layers 1]
}

# Repair setup and hold on extracted wires
hook routed_repair
check_placement -verbose
save_stage 10_detail_route

# Extract the wires and report
extract_for_timing
report_figures 10_detail_route
trunk_offset
report_tile_arrivals $results/reports/clock_arrival_detail_route.txt
report_clock_skew
