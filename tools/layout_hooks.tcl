# Layout tool hooks

# Bound the tree's skew and the slew at its flops
proc hook_clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew]
}

# Let the given clock gates drive their flops as leaves of the tree, with no buffer behind them
proc hook_leaf_gates {gates} {
  set_cts_config -leaf_gates $gates
}

# Repair setup and hold on extracted wires, routing and extracting again each round
# The rounds end with the router's markers mended and the wiring checked.
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  puts "router markers left: [finish_route]"
  puts "wiring faults: [check_wiring]"
}


# Route a copy of the placed design and say whether it routes, writing the congestion report
proc hook_routability {report} {
  return [check_routability -allow_congestion -report_file $report]
}

# Let placement repair spend cell area on slack where the cells are a small part of the area
proc hook_place_repair_options {} {
  set_opt_config -area_per_period 10 -close_reachable 1
}
