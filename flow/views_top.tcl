# Routed top views

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)
set views $results/views_routed
file mkdir $views

# Load one corner's libraries alone, the tile's view of that corner included
foreach lib [kit_libs [dict get $corner_codes $corner]] { read_liberty $lib }
foreach ram {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}
read_liberty $::env(FLOW_TILE_VIEWS)/ras_tile_$corner.lib
read_db $results/final.odb

# Copy the constraints without port drivers
# A driver's delay would be counted into every arc of the timing view.
set constraints $views/constraints_$corner
file mkdir $constraints
foreach path [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set source [open $path]
  set text [read $source]
  close $source
  set copy [open $constraints/[file tail $path] w]
  puts -nonewline $copy [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
  close $copy
}

# Time the built tree on the extracted wires, with this corner's derates
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $constraints/[file tail $::env(FLOW_SDC)]
read_spef $results/final.spef

# Write the timing view, and the abstract once
write_timing_model -library_name ras_top_$corner -cell_name ras_top $views/ras_top_$corner.lib
puts "wrote $views/ras_top_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ras_top.lef
  puts "wrote $views/ras_top.lef"
}
