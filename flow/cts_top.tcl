# Top clock tree and tile trunk

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_top.tcl
load_top_stage 7_detail_place
relax_scan_enable
set_dont_use $stitched_dont_use_cells
file mkdir $results/reports

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the tiles and memories off the clock net
# The tree builder would put them on a tree of macros apart from the registers. The tiles get a
# trunk of their own below, and each memory is hung on the register tree once it is built.
set tile_pins {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "ras_tile"} {
    lappend tile_pins [list $iterm [lindex [$iterm getAvgXY] 1]]
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  }
}
set tile_pins [lmap entry [lsort -integer -index 1 $tile_pins] { lindex $entry 0 }]
foreach iterm [concat $tile_pins $memory_pins] { $iterm disconnect }
puts "[llength $tile_pins] tile and [llength $memory_pins] memory clock pins taken off $clock_net"

# Split a list of {item x y} in halves across the longer side until each part is small and near
proc cluster {members size span} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= 1 || ([llength $members] <= $size && $width + $height <= $span)} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set cut [expr {[llength $members] / 2}]
  return [concat [cluster [lrange $members 0 [expr {$cut - 1}]] $size $span] \
                 [cluster [lrange $members $cut end] $size $span]]
}

# Give each clock gate a copy for every group of nearby registers, each copy a leaf of the tree
# A gate high in a tree of 450 ps sees its edge some 250 ps ahead of its registers, and its enable,
# which comes from rst_n, pix_ready or the raster hold, then misses setup.
set leaf_master [[ord::get_db] findMaster $clock_gate_cell]
set leaf_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  $gate swapMaster $leaf_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set index 0
  foreach group [cluster $sinks $clock_gate_group [expr {round($clock_gate_span * 1000)}]] {
    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $leaf_master [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block [$copy getName]_gclk]
      [$copy findITerm GCLK] connect $gated
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $gated
      }
    }
    $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $copy setPlacementStatus PLACED
    lappend leaf_gates [$copy getName]
    incr index
  }
}
global_connect
detailed_placement
hook leaf_gates $leaf_gates
puts "[llength $leaf_gates] clock gates drive their registers as leaves"

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the register tree, with skew and sink slew bounded
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[hook clock_tree_options]

# Hang each memory on the register tree through a buffer of its own, beside a leaf buffer
# The buffer takes the leaf buffer's input, so the memory sees its edge with the leaf's registers.
# On the leaf net itself the memory's 25 fF clock pin slowed the edge past sign-off's 60 ps at TT.
# Leaves behind a clock gate are left out, because the memories run on the free clock.
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { continue }
  set registers 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers > 0 && [ungated $net]} {
    lappend leaves [list $inst {*}[lrange [[$inst findITerm Y] getAvgXY] 1 2]]
  }
}
puts "[llength $leaves] free leaf buffers"
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set name [[$iterm getInst] getName]_clock_buffer
  set buffer [odb::dbInst_create $block $memory_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + ($x < [lindex [$best getLocation] 0] ? 2000 : -2000)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk beside %s, %.1f um from it" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Place a trunk buffer, centred on x, in the given row below the tiles' halo
set tile_bottom [lindex [[[lindex $tile_pins 0] getInst] getLocation] 1]
set core_bottom [[$block getCoreArea] yMin]
proc place_trunk_buffer {name x rows} {
  global block trunk_buffer tile_bottom core_bottom row_height macro_halo
  set master [[ord::get_db] findMaster $trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set step [expr {round($row_height * 1000)}]
  set top [expr {$tile_bottom - round($macro_halo * 1000)}]
  set y [expr {$core_bottom + (($top - $core_bottom) / $step - $rows - 1) * $step}]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Connect a buffer's output to a new net
proc drive_net {inst} {
  global block
  set net [odb::dbNet_create $block [$inst getName]_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the trunk from the tile pins up
# Each pair of nodes gets a parent halfway between, so that every branch of a level has the same
# length. The tile pins are the first nodes.
set nodes {}
foreach iterm $tile_pins {
  lappend nodes [list $iterm [lindex [$iterm getAvgXY] 1]]
}
set level 1
while {[llength $nodes] > 1} {
  set parents {}
  set index 0
  foreach {left right} $nodes {
    set x [expr {round(([lindex $left 1] + [lindex $right 1]) / 2.0)}]
    set parent [place_trunk_buffer trunk_level${level}_$index $x [expr {$trunk_row_offset + 2 * $level}]]
    set net [drive_net $parent]
    foreach child [list [lindex $left 0] [lindex $right 0]] {
      if {$level == 1} {
        $child connect $net
      } else {
        [$child findITerm A] connect $net
      }
    }
    lappend parents [list $parent $x]
    incr index
  }
  set nodes $parents
  incr level
}
set hub [lindex $nodes 0 0]
[$hub findITerm A] connect $clock_net
detailed_placement
puts "trunk of [expr {$level - 1}] levels, hub at x [expr {[lindex $nodes 0 1] / 1000.0}] um"

# Give the net of a trunk cell double width and spacing
create_ndr -name $trunk_rule -spacing *2 -width *2
proc rule_trunk_net {inst} {
  global trunk_rule
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr $trunk_rule -net [$net getName]
  return [$net getName]
}

# Route each level of the trunk alike, ahead of the estimates that balance it
set trunk_levels {}
foreach inst [$block getInsts] {
  if {[regexp {^trunk_(level\d+)} [$inst getName] -> level]} {
    dict lappend trunk_levels $level [rule_trunk_net $inst]
  }
}
hook trunk_routing [dict values $trunk_levels]
hook quiet_nets

# Keep the trunk as built
# Detailed routing lines the trunk up with the register tree, once wires give both their real delays.
set_propagated_clock [get_clocks clk]
keep_trunk

# Put buffers back at rst_n and ctr_ready
# Placement took them off for time on the path between the two, but sign-off wants a cell between
# each switching port and its logic. The fastest buffer at each pin costs about 20 ps there, and
# both are kept at that size.
proc buffer_port {name} {
  global block port_buffer
  set port [$block findBTerm $name]
  set outside [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}_port_buffer]
  set inside [odb::dbNet_create $block ${name}_logic]
  foreach iterm [$outside getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin xMax] + 2000}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer getName]
}
set port_buffers [lmap name {rst_n ctr_ready} { buffer_port $name }]

# Give the gate ahead of ctr_ready the rst_n buffer to itself
# The rest of the reset fanout hangs on a second buffer beside the first, so that repair, which
# would otherwise isolate the gate behind one more buffer, leaves the path between the ports alone.
proc split_reset_fanout {} {
  global block port_buffer
  set inside [$block findNet rst_n_logic]
  set gate ""
  foreach iterm [[$block findNet ctr_ready_logic] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { error "nothing drives ctr_ready_logic" }
  set fanout [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] rst_n_fanout_buffer]
  set rest [odb::dbNet_create $block rst_n_fanout]
  set moved 0
  foreach iterm [$inside getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} { continue }
    $iterm disconnect
    $iterm connect $rest
    incr moved
  }
  if {$moved == 0} { error "rst_n reaches no logic but the gate ahead of ctr_ready" }
  [$fanout findITerm A] connect $inside
  [$fanout findITerm Y] connect $rest
  lassign [[$block findInst rst_n_port_buffer] getLocation] x y
  $fanout setLocation [expr {$x + 2000}] $y
  $fanout setPlacementStatus PLACED
  puts "rst_n: [$gate getName] alone on the port buffer, $moved loads on [$fanout getName]"
  return [$fanout getName]
}
lappend port_buffers [split_reset_fanout]
global_connect
detailed_placement
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets rst_n_logic]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_top_constraints
relax_scan_enable
estimate_parasitics -placement
report_figures "tree built"

# Repair nets, setup, then hold at both corners
repair_design
report_figures "nets repaired"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_reset_gate

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 8_cts
trunk_offset
report_tile_arrivals $results/reports/clock_arrival_cts.txt
report_clock_skew

save_stage 8_cts
