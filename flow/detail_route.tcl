# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 9_global_route $flow_corners
relax_scan_enable
set_dont_use $stitched_dont_use_cells
file mkdir $results/reports

# Route on the tile's layers
set layers [set ${level}_layers]
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1

# Repair setup and hold on extracted wires
hook routed_repair
check_placement -verbose
save_stage 10_detail_route

# Extract the wires and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_figures 10_detail_route
report_clock_skew
