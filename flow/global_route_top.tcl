# Top global routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_top.tcl
set ::clock_tree_built 1
load_top_stage 8_cts
relax_scan_enable
set_dont_use $stitched_dont_use_cells
file mkdir $results/reports

# Route signals on M2 to M7 and clocks on M4 to M7, and keep M8 and M9 for the supply
set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_signal_layers -] $top_route_adjustment
global_route -congestion_report_file $results/reports/congestion_route.rpt
estimate_parasitics -global_routing
report_figures "global route"

# Repair on the routed wires and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_reset_gate
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/congestion_route.rpt

estimate_parasitics -global_routing
report_figures 9_global_route
trunk_offset
report_tile_arrivals $results/reports/clock_arrival_global_route.txt
save_stage 9_global_route
