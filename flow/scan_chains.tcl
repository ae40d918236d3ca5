# Scan chain helpers

# Find the centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# List every scan flop with its centre
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [concat [list $inst] [inst_centre $inst]]
    }
  }
  return $flops
}

# Order flops column by column from west to east, alternating up and down
# A column is about two flop spacings wide, which keeps the links short in both directions.
proc serpentine {flops} {
  if {[llength $flops] == 0} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1e-3}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1e-3}]
  set columns [expr {max(1, round(sqrt([llength $flops] * $width / $height) / 2))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops {
      if {min($columns - 1, int(([lindex $flop 1] - $x_low) / $width * $columns)) == $column} {
        lappend members $flop
      }
    }
    set members [lsort -real -index 2 $members]
    if {$column % 2} { set members [lreverse $members] }
    lappend ordered {*}$members
  }
  return $ordered
}

# Find the net of a port, making one if it has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, leaving its old driver idle
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old ne "NULL" && $old ne "" && [llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Wire flops one after the other from an input net, and return the last flop's output net
proc link_flops {flops scan_in} {
  set previous $scan_in
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Put a lockup latch on a net, clocked from a clock net, and return the latch
proc add_lockup {name net clock_net lockup_master} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] ${name}_lockup]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_out]
  return $latch
}

# Wire one chain from an input net through the flops to an output port, and return its lockup latch
# A lockup latch on the last flop's clock closes the chain where the next flop lies in another tile.
proc stitch_chain {name flops scan_in scan_out lockup_master} {
  set latch ""
  set previous [link_flops $flops $scan_in]
  if {$lockup_master ne ""} {
    set last [lindex $flops end 0]
    set latch [add_lockup $name $previous [[$last findITerm CLK] getNet] $lockup_master]
    set previous [[$latch findITerm Q] getNet]
  }
  drive_port $scan_out $previous
  return $latch
}

# Take the flop nearest a point out of a list variable and return it
proc take_nearest {list_name x y} {
  upvar 1 $list_name flops
  set best -1
  set best_distance 1e30
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} { error "no flop left near ($x, $y)" }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# Find the centre of a port's first pin in microns
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Find the centre of an instance pin in microns
proc pin_centre {inst pin} {
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  lassign [$inst getLocation] x y
  return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 1000.0}] [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]]
}

# Remove buffers, inverters and tie cells whose outputs no longer drive anything
proc remove_idle_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|TIE)} $master]} { continue }
      set output [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : [string match TIELO* $master] ? "L" : "Y"}]]
      set net [$output getNet]
      if {$net ne "NULL" && $net ne ""} {
        if {[llength [$net getBTerms]] > 0} { continue }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] > 0} { continue }
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "removed $removed idle buffers and tie cells"
}

# Tell whether a net is driven from a port, through buffers only
proc driven_by_port {net port} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the cell that drives a net, looking back through buffers
proc driver_through_buffers {net} {
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
