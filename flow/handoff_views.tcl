# Hand-off abstract and netlists

source [file join [file dirname [info script]] settings.tcl]
set design [dict get {tile ras_tile top ras_top} $level]
set views $::env(FLOW_HANDOFF_DIR)
file mkdir $views
read_db $results/final.odb

# Write the netlist with every cell, and once more without taps and fill
# Timing and simulation tools find no Liberty view for the physical-only cells.
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog $views/${design}_physical.v
write_verilog -remove_cells $physical_cells $views/$design.v
puts "wrote $views/${design}_physical.v and $views/$design.v"

# Write the abstract with each used layer blocked in full
set raw $views/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $raw

# Block the top's M9 between and beyond its supply pins
# A blanket over the whole layer would cover the pins themselves.
set gaps {}
if {$level eq "top"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set straps {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set bottom [$die yMin]
  set top [$die yMax]
  set cursor [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $cursor} { lappend gaps [list $cursor $bottom $x0 $top] }
    if {$y0 > $bottom} { lappend gaps [list $x0 $bottom $x1 $y0] }
    if {$y1 < $top} { lappend gaps [list $x0 $y1 $x1 $top] }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$cursor < [$die xMax]} { lappend gaps [list $cursor $bottom [$die xMax] $top] }
  puts "[llength $straps] supply pins on M9, [llength $gaps] obstructions around them"
}

# Keep the obstructions of the routing layers and of M8
# The kit's threshold-voltage layers mean nothing to a router.
set kept [dict get {tile {M1 M2 M3 M4 M5 M6} top {M1 M2 M3 M4 M5 M6 M7 M8}} $level]
set source [open $raw]
set lines [split [read $source] \n]
close $source
set text {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    if {[llength $gaps]} { lappend text "    LAYER M9 ;" }
    foreach gap $gaps {
      lappend text "     RECT  [join [lmap value $gap { ord::dbu_to_microns $value }] { }] ;"
    }
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $kept}]
  }
  if {!$in_obstruction || $keep} { lappend text $line }
}
set path $views/$design.lef
set channel [open $path w]
puts -nonewline $channel [join $text \n]
close $channel
file delete $raw
puts "wrote $path, obstructions on [join $kept {, }][expr {[llength $gaps] ? " and around the M9 pins" : ""}]"
