# Tile scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_chains.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set core [$block getCoreArea]

# Order the chains by the height of their west pins
set chains {}
for {set chain 0} {$chain < $scan_chains_tile} {incr chain} {
  set pin_box [[lindex [[$block findBTerm "west_scan\[$chain\]"] getBPins] 0] getBBox]
  lappend chains [list $chain [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]
}
set chains [lsort -real -index 1 $chains]

# Cut the flops into bands of equal count, south to north, one band a chain
set flops [lsort -real -index 2 [scan_flops]]
set count [llength $flops]
puts "stitching $count flops into $scan_chains_tile chains"
set start 0
set band 0
foreach entry $chains {
  lassign $entry chain pin_y
  set end [expr {($band + 1) * $count / $scan_chains_tile}]
  set members [serpentine [lrange $flops $start [expr {$end - 1}]]]
  set start $end
  incr band

  # Stitch the band from its west pin to its east pin
  set latch [stitch_chain scan$chain $members [port_net "west_scan\[$chain\]"] "east_scan\[$chain\]" $scan_lockup_cell]

  # Put the lockup latch beside its east pin
  set width [[$latch getMaster] getWidth]
  $latch setLocation [expr {[$core xMax] - 2 * $width}] [expr {round($pin_y * 1000)}]
  $latch setPlacementStatus PLACED
  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "chain %d: %d flops, first at (%.1f, %.1f), last at (%.1f, %.1f), pins at y %.1f" \
    $chain [llength $members] {*}[lrange $first 1 2] {*}[lrange $last 1 2] $pin_y]
}

# Remove buffers and tie cells left without loads
remove_idle_cells

save_stage 6_scan_stitch
