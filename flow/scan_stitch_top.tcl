# Top scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_chains.tcl
source $flow_dir/pins.tcl
load_stage 5_global_place

set block [ord::get_db_block]

# Find the last tile by its place in the row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ras_tile"} {
    lappend tiles [concat [list $inst] [inst_centre $inst]]
  }
}
set tiles [lsort -real -index 1 $tiles]
set first_tile [lindex $tiles 0 0]
set last_tile [lindex $tiles end 0]

# Close the tile chains from the last tile's east pins to their block outputs
for {set chain 0} {$chain < $scan_chains_tile} {incr chain} {
  if {![driven_by_port [[$first_tile findITerm "west_scan\[$chain\]"] getNet] "scan_in\[$chain\]"]} {
    error "scan_in\[$chain\] does not reach [$first_tile getName]"
  }
  set pin [$last_tile findITerm "east_scan\[$chain\]"]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block tile_scan_out_$chain]
    $pin connect $net
  }
  drive_port "scan_out\[$chain\]" $net
  puts "chain $chain: through the [llength $tiles] tiles"
}

# Cut the top flops into bands of equal count, west to east, one band a chain
set flops [lsort -real -index 1 [scan_flops]]
set count [llength $flops]
set chains [expr {[llength [port_bits scan_in]] - $scan_chains_tile}]
puts "stitching $count flops into $chains chains"
for {set band 0} {$band < $chains} {incr band} {
  set chain [expr {$scan_chains_tile + $band}]
  set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]

  # Run east through the south half of the band and back west through the north half
  # Both ends of the chain then lie near its pins on the south edge.
  set members [lsort -real -index 2 $members]
  set middle [expr {[llength $members] / 2}]
  set members [concat [serpentine [lrange $members 0 [expr {$middle - 1}]]] \
    [lreverse [serpentine [lrange $members $middle end]]]]
  stitch_chain scan$chain $members [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]" ""
  puts [format "chain %d: %d flops, first at (%.1f, %.1f), last at (%.1f, %.1f)" \
    $chain [llength $members] {*}[lrange [lindex $members 0] 1 2] {*}[lrange [lindex $members end] 1 2]]
}

# Remove buffers and tie cells left without loads
remove_idle_cells

save_stage 6_scan_stitch
