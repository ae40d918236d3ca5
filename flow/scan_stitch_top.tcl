# Top scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_chains.tcl
source $flow_dir/pins.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Find the first and last tile by their place in the row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ras_tile"} {
    lappend tiles [concat [list $inst] [inst_centre $inst]]
  }
}
set tiles [lsort -real -index 1 $tiles]
set first_tile [lindex $tiles 0 0]
set last_tile [lindex $tiles end 0]
set flops [scan_flops]

# Run the tile chains from the lockup latches to top flops at the east end
# The RTL enters each tile chain through a lockup latch from scan_in, and the latch goes beside that
# pin. The last tile's lockup latch opens on the falling edge, so a flop beside its
# east pin takes the bit, and two more carry it to a flop beside scan_out, which then meets the port
# budget.
for {set chain 0} {$chain < $scan_chains_tile} {incr chain} {
  set input "scan_in\[$chain\]"
  set output "scan_out\[$chain\]"
  set west_pin "west_scan\[$chain\]"
  set east_pin "east_scan\[$chain\]"

  # Find the lockup latch that drives the first tile's west pin from the input port
  # Placement may have put buffers between the two, which go once the latch sits beside the pin.
  set west_iterm [$first_tile findITerm $west_pin]
  set latch [driver_through_buffers [$west_iterm getNet]]
  if {$latch eq "" || ![string match [string range $scan_lockup_cell 0 [string first _ $scan_lockup_cell]]* \
      [[$latch getMaster] getName]]} {
    error "[$first_tile getName]/$west_pin is not driven by a lockup latch"
  }
  if {![driven_by_port [[$latch findITerm D] getNet] $input]} {
    error "$input does not reach [$latch getName]"
  }
  $west_iterm disconnect
  $west_iterm connect [[$latch findITerm Q] getNet]

  # Put the latch beside the input pin
  # The latch opens on the falling edge, so the bit from the pin, which arrives within the first half
  # of the cycle, passes at once, and the run to the tile's west pin has the second half.
  lassign [port_centre $input] input_x input_y
  set core [$block getCoreArea]
  $latch setLocation [expr {round($input_x * 1000)}] [expr {max([$core yMin], round($input_y * 1000))}]
  $latch setPlacementStatus PLACED

  # Pick the tail flops from the last tile's east pin towards the output pin
  lassign [pin_centre $last_tile $east_pin] east_x east_y
  lassign [port_centre $output] output_x output_y
  set tail [list [take_nearest flops $east_x $east_y]]
  foreach share {0.33 0.67} {
    lappend tail [take_nearest flops [expr {$east_x + $share * ($output_x - $east_x)}] \
      [expr {$east_y + $share * ($output_y - $east_y)}]]
  }
  lappend tail [take_nearest flops $output_x $output_y]

  # Close the chain from the last tile through the tail to the output port
  set east_iterm [$last_tile findITerm $east_pin]
  set east_net [$east_iterm getNet]
  if {$east_net eq "NULL" || $east_net eq ""} {
    set east_net [odb::dbNet_create $block tile_scan_out_$chain]
    $east_iterm connect $east_net
  }
  drive_port $output [link_flops $tail $east_net]
  puts [format "chain %d: %s, the %d tiles, %d flops, tail at (%.1f, %.1f)" \
    $chain [$latch getName] [llength $tiles] [llength $tail] {*}[lrange [lindex $tail end] 1 2]]
}

# Cut the other top flops into bands of equal count, west to east, one band a chain
set flops [lsort -real -index 1 $flops]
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
