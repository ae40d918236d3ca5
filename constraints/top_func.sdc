# Top constraints, functional mode
set clock_period 1000
set scan_en_value 0
source [file join [file dirname [info script]] clock.sdc]

# The SRAM views are typical only, so their cells take 10% each way, and the slow corner's droop
# on the late side as well.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late [expr {1.10 * $droop_factor}] -cell_delay $memories
set_timing_derate -late [expr {1.10 * $droop_factor}] -cell_check $memories

# Time the passing bus
set_input_delay {*}$outside -max 500 [get_ports cmap_in_*]
set_input_delay {*}$outside -min 0 [get_ports cmap_in_*]
set_output_delay {*}$outside -max 500 [get_ports cmap_out_*]
set_output_delay {*}$outside -min 0 [get_ports cmap_out_*]

# Time the contour input
set_input_delay {*}$outside -max 450 [get_ports {ctr_valid ctr_type* ctr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ctr_valid ctr_type* ctr_data*}]
set_output_delay {*}$outside -max 400 [get_ports ctr_ready]
set_output_delay {*}$outside -min 0 [get_ports ctr_ready]

# Time the pixel output
set_input_delay {*}$outside -max 450 [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max 400 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_data*}]

# Time reset, scan and status
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* stat_*}]
