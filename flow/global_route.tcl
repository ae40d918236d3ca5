# Global routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 8_cts $flow_corners
relax_scan_enable
set_dont_use $stitched_dont_use_cells
file mkdir $results/reports

# Route signals on M2 to M6 and the tree on M4 to M6
set layers [set ${level}_layers]
set_routing_layers -signal [join $layers -] -clock M4-[lindex $layers 1]
set_global_routing_layer_adjustment [join $layers -] $route_adjustment
global_route -congestion_report_file $results/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_figures "global route"

# Repair on the routed wires and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/congestion_route.rpt

estimate_parasitics -global_routing
report_figures 9_global_route
report_clock_skew
save_stage 9_global_route
