# Top finishing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_top.tcl
set ::clock_tree_built 1
load_top_stage 10_detail_route
relax_scan_enable
file mkdir $results/reports

# Take SLVT cells with slack to spare back to their LVT twins
# Repair reaches for SLVT wherever a path falls short and keeps it once the path has slack again,
# and at most 28% of the cells may be SLVT. A twin has the same footprint and pins, so the routing
# stays as it is. Cells on the clock tree keep their flavor, to keep its balance.
proc instance_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} { continue }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Extract the routed wires into the timer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/reports/recovery.spef
read_spef $results/reports/recovery.spef
report_figures "10_detail_route, before SLVT recovery"

# Find the SLVT cells off the clock tree, and the worst slack through each
set slvt_share 0.265
set slvt_margin 20
set cells 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  incr cells
  set name [$master getName]
  if {![string match *_SL $name]} { continue }
  incr slvt
  set twin [[ord::get_db] findMaster "[string range $name 0 end-2]L"]
  if {$twin eq "NULL"} { continue }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {!$on_clock} { lappend candidates [list [instance_slack $inst] $inst $master $twin] }
}

# Swap from the most slack down, keeping each swap that leaves the margin
set limit [expr {int(floor($slvt_share * $cells))}]
set swapped 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt - $swapped <= $limit} { break }
  lassign $candidate slack inst master twin
  if {$slack < 2 * $slvt_margin} { break }
  $inst swapMaster $twin
  if {[instance_slack $inst] < $slvt_margin} {
    $inst swapMaster $master
    incr kept
  } else {
    incr swapped
  }
}
puts "SLVT recovery: $slvt of $cells cells SLVT, [llength $candidates] off the clock tree,\
  $swapped taken to LVT, $kept kept for their slack, aim $limit"
report_figures "10_detail_route, after SLVT recovery"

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
