# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set design [dict get {tile ras_tile top ras_top} $level]
set views $::env(FLOW_HANDOFF_DIR)
file mkdir $views

# Load this corner's libraries alone, with the memories and the tile's view of the corner at the top
foreach lib [kit_libs [dict get $corner_codes $corner]] { read_liberty $lib }
if {$level eq "top"} {
  foreach ram {fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
  read_liberty $::env(FLOW_TILE_VIEWS)/ras_tile_$corner.lib
}
read_db $results/final.odb

# Read the wires first, so that the port budgets refer to the extracted clock arrival
read_spef $results/final.spef

# Read the constraints as sign-off reads them for this mode and corner
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
read_sdc constraints/${level}_$mode.sdc

# Write every constraint with its values resolved
set path $views/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $path
puts "wrote $path"
