# Top detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 6_scan_stitch
set_dont_use $dont_use_cells

# Give scan enable its shift period, so that repair does not chase a path that only shifts
relax_scan_enable

# Buffer the ports
buffer_ports

# Take the port buffers off the reset-to-ready path
# rst_n reaches ctr_ready through one AND gate in the 120 ps that the port budgets leave, and two
# port buffers take half of that.
set port_buffers {}
foreach port {rst_n ctr_ready} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
if {[llength $port_buffers] != 2} { error "expected one buffer on each of rst_n and ctr_ready, found $port_buffers" }
remove_buffers [get_cells $port_buffers]

# Legalize before repair
# Global placement leaves some cells where no row is, as in the channels between band buffers.
# Legalized after repair, such cells moved by up to the height of a memory.
detailed_placement
estimate_parasitics -placement
report_figures "legalized"

# Buffer long and heavy nets, scan enable and the new chains included
repair_design
report_figures "nets repaired"

# Resize and swap threshold flavours on the paths that miss
# Cells are a seventh of the top's placed area, so repair may spend cell area on slack. The margin
# is kept for the clock tree and the routes to come.
hook place_repair_options
repair_timing -setup -setup_margin 20
report_figures "timing repaired"

# Legalize and tidy
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_figures "placed"

save_stage 7_detail_place
