# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 6_scan_stitch
set_dont_use $dont_use_cells

# Put a buffer on every port, so that no port meets logic directly
buffer_ports

# Buffer long and heavy nets, scan enable and the new chains included
estimate_parasitics -placement
repair_design

# Resize and swap threshold flavours on the paths that miss, as far as placement can judge them
repair_timing -setup

# Legalize and tidy
detailed_placement
improve_placement
check_placement -verbose

save_stage 7_detail_place
