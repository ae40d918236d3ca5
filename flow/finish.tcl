# Finishing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 10_detail_route $flow_corners
relax_scan_enable
file mkdir $results/reports

# Repair antenna violations with metal bridges and route the changed nets
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  set layers [set ${level}_layers]
  detailed_route -output_drc $results/reports/route_drc_antenna.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
  puts "antenna violations after repair: [check_antennas -report_file $results/reports/antenna_repaired.rpt]"
}

# Fill every gap in the rows, which the layout checks need for well continuity
filler_placement $filler_cells
global_connect
check_placement -verbose

# Report the shares of hold buffers in cell area and of SLVT cells in the cell count
set cells 0
set cell_area 0.0
set hold_area 0.0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d, cell area %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %d cells (%.1f%%)" \
  $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]

# Save the final database, DEF and netlist ahead of extraction
save_stage 11_finish
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extract the wires and report the final timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_figures "11_finish, extracted"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
