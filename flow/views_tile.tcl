# Routed tile views

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)
set views $results/views_routed
file mkdir $views

# Load one corner's libraries alone
# With several corners in one session every view would get the slow clock-to-output, which hides hold at the top.
foreach lib [kit_libs [dict get $corner_codes $corner]] { read_liberty $lib }
read_db $results/final.odb

# Copy the constraints without port drivers
# A driver's delay would be counted into every arc of the timing view, which hides hold at the top.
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

# Report the slowest clock edge at a register
set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max }]
puts [format "$corner view: clock slew at registers at most %.1f ps" [tcl::mathfunc::max {*}$slews]]

# Write the timing view, and the abstract once
write_timing_model -library_name ras_tile_$corner -cell_name ras_tile $views/ras_tile_$corner.lib
puts "wrote $views/ras_tile_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ras_tile.lef
  puts "wrote $views/ras_tile.lef"
}
