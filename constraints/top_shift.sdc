# Top constraints, scan shift
set clock_period 10000
set scan_en_value 1
source [file join [file dirname [info script]] clock.sdc]

# The SRAM views are typical only, so their cells take 10% each way, and the slow corner's droop
# on the late side as well.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late [expr {1.10 * $droop_factor}] -cell_delay $memories
set_timing_derate -late [expr {1.10 * $droop_factor}] -cell_check $memories

# Time every port at 45% of the period in and 40% out
set_input_delay {*}$outside -max 4500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
