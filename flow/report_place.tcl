# Placement report

source [file join [file dirname [info script]] settings.tcl]
load_stage 7_detail_place
estimate_parasitics -placement

# Report slack, area and the worst paths at the slow corner
set report $results/reports/place.rpt
file mkdir [file dirname $report]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
set free_wns [sta::worst_slack -max]
set free_tns [sta::total_negative_slack -max]

# Hold scan_en low for the functional figures, as sign-off does in that mode
set_case_analysis 0 [get_ports scan_en]
set summary [format "outline %.3f x %.3f um, %d cells, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%, wns %.1f ps, tns %.1f ps (scan_en free: %.1f ps, %.1f ps)" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
  $free_wns $free_tns]
puts $summary
set channel [open $report w]
puts $channel $summary
close $channel
report_design_area >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# Route a copy to read the congestion
set_global_routing_layer_adjustment [join [set ${level}_layers] -] $route_adjustment
set routable [hook routability $results/reports/congestion.rpt]
if {$routable eq ""} {
  puts "routes clean: not judged, the layout tool has no routability check"
} else {
  puts "routes clean: [expr {$routable ? "yes" : "no, see $results/reports/congestion.rpt"}]"
}
puts "wrote $report"
