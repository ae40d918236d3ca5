# Top back-end settings

# Register tree
# rst_n reaches ctr_ready through one gate, and both ports count from the clock at one register.
# Its clock arrives early for launch and late for capture, some 13% of its latency apart at SS, and
# that gap comes off both the setup and the hold window of the path. An SLVT tree of about 330 ps
# leaves the path a window, where the LVT tree of 410 ps closes it.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
# Copies of the clock gates sit at the leaves, and the tree builder balances those branches only to
# about 60 ps. A bound of 20 ps then deepens the tree from 7 to 11 levels and its latency from 430
# to 560 ps without lowering that skew.
set clock_max_skew 40
# Routed leaf nets came out slower than the tree builder's estimate: BUFx4 leaves over 46 um reached
# 79 ps at TT against sign-off's 60. The leaves therefore take BUFx8 and more and aim at 45 ps.
set clock_sink_slew 45

# Memory clock buffer
set memory_clock_buffer BUFx8_ASAP7_75t_SL

# Clock gate copies
# Registers behind one gate can lie far apart at the top, so a group is also bounded in size.
set clock_gate_span 30.0

# Tile trunk
# The trunk is a binary tree of equal branches along the logic strip under the tiles. Each buffer of
# its last level sits halfway between two tiles and drives both clock pins.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_delay_buffer BUFx4_ASAP7_75t_SL
set trunk_rule trunk_double
set trunk_row_offset 2
# A BUFx4 with a short net adds about 25 ps at SS.
set trunk_delay_step 25.0

# Buffer of the ports rst_n and ctr_ready
set port_buffer BUFx6f_ASAP7_75t_SL

# Routing
set top_signal_layers {M2 M7}
set top_clock_layers {M4 M7}
set top_route_adjustment 0.25

# Load a saved top stage with each corner's own tile view
# The shared loader gives every corner the slow tile view, which would hide hold at the fast corner.
proc load_top_stage {name {corners {slow fast}}} {
  global results platform_dir corner_codes
  set memories {}
  foreach ram {fakeram_256x128 fakeram7_256x32} {
    lappend memories $platform_dir/lib/NLDM/$ram.lib
  }
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set libs [concat [kit_libs [dict get $corner_codes $corner]] $memories \
      $::env(FLOW_TILE_VIEWS)/ras_tile_$corner.lib]
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $results/$name.odb
  read_top_constraints
  source $platform_dir/setRC.tcl
}

# Read the constraints and leave the hold of rst_n to ctr_ready to sign-off
# Port budgets count from the register nearest the mean clock arrival, and the flow's timer picks
# another one than sign-off. From the flow's pick this path had no window between setup and hold,
# and hold repair slowed it by 38 ps, where sign-off timed the fast path with slack on both sides.
proc read_top_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_false_path -hold -from [get_ports rst_n] -to [get_ports ctr_ready]
}

# Write the late rising clock edge at each tile's clock pin, in ps at the slow corner
proc report_tile_arrivals {path} {
  set lines [list "# tile clock pin, late rising arrival at the slow corner (ps)"]
  set arrivals {}
  foreach pin [get_pins u_tile*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    lappend lines [format "%s %.1f" [get_full_name $pin] $arrival]
  }
  set channel [open $path w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  puts [format "tile clock pins from %.1f to %.1f ps, written to %s" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $path]
}

# Interpolate a table row of the tile view at a slew
proc table_value {slews values slew} {
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} { break }
  }
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
  return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# Read the tile's mean clock insertion from its slow view, at a clock pin slew
# The view gives the earliest and latest rising edge at the tile's registers for each slew.
proc tile_insertion {slew} {
  global tile_view
  if {![info exists tile_view]} {
    set view [open $::env(FLOW_TILE_VIEWS)/ras_tile_slow.lib]
    set tile_view [read $view]
    close $view
  }
  set slews [split [lindex [regexp -inline {lu_table_template\(template_2\).*?index_1\("([^"]*)"\)} $tile_view] 1] ,]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;\\s*cell_rise\\(template_2\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" $tile_view -> values
    set total [expr {$total + [table_value $slews [split $values ,] $slew]}]
  }
  return [expr {$total / 2}]
}

# Compare the tile registers' mean edge with the top registers' at the slow corner
proc trunk_offset {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_tile* [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  set registers [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set tiles {}
  foreach pin [get_pins u_tile*/clk] {
    lappend tiles [expr {[get_property $pin arrival_max_rise] + [tile_insertion [get_property $pin slew_max]]}]
  }
  set mean [expr {[::tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  puts [format "top registers %.1f ps, tile registers %.1f ps (%.1f to %.1f)" $registers $mean \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
  return [expr {$registers - $mean}]
}

# Keep the trunk cells and their nets as built
proc keep_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match tree_delay* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
}

# Put a delay buffer in front of a cell on a net, next to that cell
proc delay_cell {net name cell} {
  global trunk_delay_buffer trunk_rule
  set block [ord::get_db_block]
  unset_dont_touch [get_cells [$cell getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_delay_buffer] $name]
  set delayed [odb::dbNet_create $block ${name}_clock]
  $delayed setSigType CLOCK
  foreach load [$net getITerms] {
    if {[$load getInst] eq $cell} {
      $load disconnect
      $load connect $delayed
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  lassign [$cell getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  assign_ndr -ndr $trunk_rule -net [$delayed getName]
  return $inst
}

# Line the tile registers up with the top registers by delaying the earlier side at its root
# The trunk and the register tree both hang on the port's net. The count of delay cells comes from
# the offset measured by measure, at trunk_delay_step each, and all go in at once, because new
# nets stay unrouted until the caller routes them.
proc balance_trunk {measure} {
  global trunk_delay_step
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set trunk ""
  set tree ""
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[string match trunk_* [[$iterm getInst] getName]]} {
      set trunk [$iterm getInst]
    } else {
      set tree [$iterm getInst]
    }
  }
  {*}$measure
  set offset [trunk_offset]
  set delays [expr {min(12, int(round(abs($offset) / $trunk_delay_step)))}]
  for {set index 0} {$index < $delays} {incr index} {
    if {$offset > 0} {
      set trunk [delay_cell $clock_net trunk_delay$index $trunk]
    } else {
      set tree [delay_cell $clock_net tree_delay$index $tree]
    }
  }
  detailed_placement
  keep_trunk
  puts [format "tile registers %.1f ps from the top registers, %d delay cells on the %s" [expr {-$offset}] \
    $delays [expr {$offset > 0 ? "trunk" : "register tree"}]]
  return $delays
}

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Put the gate ahead of ctr_ready back onto the rst_n port buffer
# Repair that rebuilds the gate's cone may take its reset input from behind the fanout buffer, which
# costs the path between the ports two buffers (47 ps once). The input goes back, and the buffers
# that then drive nothing are removed.
proc mend_reset_gate {} {
  set block [ord::get_db_block]
  set inside [$block findNet rst_n_logic]
  set gate [net_driver [$block findNet ctr_ready_logic]]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $inside} { return }
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set chain {}
    set inversions 0
    set net [$iterm getNet]
    while {[$net getName] ne "rst_n_fanout"} {
      set driver [net_driver $net]
      if {$driver eq ""} { break }
      set master [[$driver getMaster] getName]
      if {[string match INV* $master]} {
        incr inversions
      } elseif {![string match BUF* $master]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    # Repair may rebuild the path with a pair of inverters, which keeps rst_n's polarity
    if {[$net getName] ne "rst_n_fanout" || $inversions % 2} { continue }
    $iterm disconnect
    $inside setDoNotTouch 0
    $iterm connect $inside
    $inside setDoNotTouch 1
    set removed 0
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} { break }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    puts "rst_n: [$gate getName] back on the port buffer, $removed buffers removed"
    return
  }
  puts "rst_n: [$gate getName] reads rst_n from neither buffer"
}
