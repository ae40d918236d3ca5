# Tap cells

source [file join [file dirname [info script]] settings.tcl]
load_stage 1_floorplan

# Cut rows around macros, then place taps and end caps
# Row pieces narrower than a tap pitch beside a macro are dropped, since their cells would sit too far from a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

save_stage 2_taps
