# Top finishing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_top.tcl
set ::clock_tree_built 1
load_top_stage 10_detail_route
relax_scan_enable
file mkdir $results/reports

# Fill every gap in the rows, which the layout checks need for well continuity
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count cells, hold buffers and SLVT cells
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

# Extract the wires and report the final timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_figures "11_finish, extracted"
trunk_offset
report_tile_arrivals $results/reports/clock_arrival.txt
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
