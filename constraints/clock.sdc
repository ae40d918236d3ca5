# Clock, derates and port loads

# Define the core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slow library assumes a clean 0.63 V, but both rails at their 2% limit leave a cell 0.605 V,
# which the corner study run record (section Results) finds 6.7% slower, with no colder point
# slower still. Late data-path cells take 7% more at the slow corner only. Clock cells keep 5%,
# because a droop slows the launch and capture branches alike.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set droop_factor 1.0
if {$corner_role eq "slow"} {
  set droop_factor 1.07
  set_timing_derate -late -data -cell_delay [expr {1.05 * $droop_factor}]
}

# Sign-off times each mode with scan_en held. The layout flow reads this file without a mode and
# leaves scan_en free, so that hold repair covers the shift paths as well.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en at 0 in the functional mode and at 1 in shift
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drive every port and load all but the clock
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
