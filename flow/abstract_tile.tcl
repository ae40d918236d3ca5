# Tile abstract and timing view

source [file join [file dirname [info script]] settings.tcl]
foreach lib $slow_libs { read_liberty $lib }
read_db $results/7_detail_place.odb

# Read a copy of the constraints without port drivers
# A driver's delay would be counted into every arc of the timing view, which hides hold at the top.
set views $results/views
set constraints $views/constraints
file mkdir $constraints
foreach path [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set source [open $path]
  set text [read $source]
  close $source
  set copy [open $constraints/[file tail $path] w]
  puts -nonewline $copy [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
  close $copy
}
read_sdc $constraints/[file tail $::env(FLOW_SDC)]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the views
write_abstract_lef -bloat_occupied_layers $views/ras_tile.lef
write_timing_model -library_name ras_tile_slow -cell_name ras_tile $views/ras_tile_slow.lib
puts "wrote $views/ras_tile.lef and $views/ras_tile_slow.lib"
