# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_scan_swap
set_dont_use $dont_use_cells

# Place for timing, with the ports timed against the tree still to be built
global_placement -timing_driven -virtual_cts -density $place_density -random_seed $placement_seed

save_stage 5_global_place
