# Synthesis of one level

lassign $argv level top sdc out
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count 4

# Read the slow corner libraries in the order given, SRAMs last
read_liberty $::env(SYNTH_LIBERTY)

# Use only flip-flops with a scan twin, and no fractional-drive cells
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity for scan and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the sources, leaving the tile an instance at the top
if {$level eq "top"} {
  read_rtl -top $top -blackbox ras_tile $sources
} else {
  read_rtl -top $top $sources
}

# Keep units apart, so that every cell carries its unit's name
set_keep_hierarchy -all -across

# Read the constraints, which source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' clock, as after the tree, so give the clock no latency
# of its own. Otherwise inputs gain and outputs lose the estimated tree depth.
set_clock_latency 0 [get_clocks clk]

# Build the netlist
synthesize -stages $out/stages

# Write the reports and the netlist
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v
