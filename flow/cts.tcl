# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_chains.tcl
load_stage 7_detail_place $flow_corners
relax_scan_enable
set_dont_use $stitched_dont_use_cells

# Cut a list of {item x y} into parts of equal count by place, halving across the longer side
proc bisect {members parts} {
  if {$parts <= 1 || [llength $members] <= 1} { return [list $members] }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set members [lsort -real -index $axis $members]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round([llength $members] * double($low_parts) / $parts)}]
  return [concat [bisect [lrange $members 0 [expr {$cut - 1}]] $low_parts] \
                 [bisect [lrange $members $cut end] [expr {$parts - $low_parts}]]]
}

# Give each clock gate one copy for every group of nearby flops
# A gate that drives hundreds of flops sits near the root, over 100 ps ahead of its flops, and its
# enable, which comes from rst_n and hold, then misses setup. Copies of a stronger gate that drive
# their flops as leaves of the tree see an edge close to that of the flops.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $clock_gate_cell]
set leaf_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  $gate swapMaster $leaf_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  set groups [bisect $sinks [expr {max(1, round(double([llength $sinks]) / $clock_gate_group))}]]
  set index 0
  foreach group $groups {
    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    set x [expr {round(1000 * ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {round(1000 * ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$index == 0} {
      set copy $gate
    } else {
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend leaf_gates [$copy getName]
    incr index
  }
}
global_connect
detailed_placement
hook leaf_gates $leaf_gates
puts "[llength $leaf_gates] clock gates drive their flops as leaves"

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build one tree, balanced through the clock gates, with skew and sink slew bounded
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[hook clock_tree_options]
report_cts

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_scan_enable
estimate_parasitics -placement
report_figures "tree built"

# Buffer the nets that the copies made longer
repair_design
report_figures "nets repaired"
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 8_cts
report_clock_skew

save_stage 8_cts
