# Pin placement helpers

# List track centres of a layer in microns, across its preferred direction
proc layer_tracks {layer_name lo hi} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set tracks {}
  foreach coord $coords {
    set um [expr {$coord / 1000.0}]
    if {$um >= $lo && $um <= $hi} { lappend tracks $um }
  }
  return $tracks
}

# Drop tracks that fall within a clearance of any band {lo hi}
proc free_tracks {tracks bands clearance} {
  set free {}
  foreach track $tracks {
    set blocked 0
    foreach band $bands {
      lassign $band lo hi
      if {$track > $lo - $clearance && $track < $hi + $clearance} { set blocked 1; break }
    }
    if {!$blocked} { lappend free $track }
  }
  return $free
}

# List the supply strap bands of a grid layer, as {lo hi} pairs across the strap
proc strap_bands {strap origin extent} {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set pitch [dict get $strap pitch]
  set bands {}
  for {set start [expr {$origin + [dict get $strap offset]}]} {$start < $origin + $extent} {set start [expr {$start + $pitch}]} {
    lappend bands [list $start [expr {$start + 2 * $width + $spacing}]]
  }
  return $bands
}

# Pick count evenly spaced entries of a sorted track list
proc spread {tracks count} {
  set total [llength $tracks]
  if {$count > $total} { error "need $count tracks, have $total" }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Find the track nearest a position
proc nearest_track {tracks position} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} { set best $track }
  }
  return $best
}

# Drop tracks within a distance of given positions
proc drop_near {tracks positions distance} {
  set kept {}
  foreach track $tracks {
    set near 0
    foreach position $positions {
      if {abs($track - $position) < $distance} { set near 1; break }
    }
    if {!$near} { lappend kept $track }
  }
  return $kept
}

# List the bits of a port, lowest first
proc port_bits {base} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string first "$base\[" $name] == 0} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

# Place one pin as a short stub at a die edge
proc edge_pin {name layer edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / 1000.0}]
  set y0 [expr {[$die yMin] / 1000.0}]
  set x1 [expr {[$die xMax] / 1000.0}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set depth 0.192
  switch $edge {
    west  { place_pin -pin_name $name -layer $layer -location [list [expr {$x0 + $depth / 2}] $position] -pin_size [list $depth $width] }
    east  { place_pin -pin_name $name -layer $layer -location [list [expr {$x1 - $depth / 2}] $position] -pin_size [list $depth $width] }
    south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$y0 + $depth / 2}]] -pin_size [list $width $depth] }
  }
}
