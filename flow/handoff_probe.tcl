# Hand-off abstract and timing view read-back

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)
set design [dict get {tile ras_tile top ras_top} $level]
set views $::env(FLOW_HANDOFF_DIR)
set probe_dir [file join [file dirname $views] check probe_$level]
file mkdir $probe_dir
set failures {}

# Read the abstract and the timing view of this corner beside the kit's cells
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [kit_libs [dict get $corner_codes $corner]] { read_liberty $lib }
foreach view [list $views/$design.lef $views/${design}_$corner.lib] {
  if {![file exists $view] || [file size $view] == 0} {
    puts "missing or empty view $view"
    exit 1
  }
}
read_lef $views/$design.lef
read_liberty $views/${design}_$corner.lib
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "the abstract defines no $design"
  exit 1
}

# Count the abstract's pins by edge and layer
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "%s abstract: %.3f x %.3f um, %d pins" $design $width $height [llength [$master getMTerms]]]
set counts [dict create]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set edge supply
  } else {
    lappend lef_pins [$mterm getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        if {$x0 == 0} {
          set edge west
        } elseif {abs($x1 - $width) < 0.001} {
          set edge east
        } elseif {$y0 == 0} {
          set edge south
        } elseif {abs($y1 - $height) < 0.001} {
          set edge north
        } else {
          set edge inside
        }
      }
      dict incr counts "$edge $layer"
      break
    }
    break
  }
}
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-8s %-4s %4d" {*}$key [dict get $counts $key]]
}
if {[llength [lsearch -all -glob [dict keys $counts] "inside *"]]} {
  lappend failures "pins away from the edges"
}

# Compare the abstract's pins with the timing view's
set lib_pins [lmap pin [get_lib_pins -quiet $design/*] { get_name $pin }]
set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
puts "[llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the timing view"
if {[llength $only_lef] || [llength $only_lib] || [llength $lib_pins] == 0} {
  lappend failures "pins differ: abstract only [lrange $only_lef 0 4], timing view only [lrange $only_lib 0 4]"
}

# Place the block between launch and capture flops on a few of its pins
set probes [dict get {
  tile {inputs {west_cmap_data[0] west_carry[0]} outputs {east_cmap_data[0] pix_data[0]}}
  top {inputs {cmap_in_data[0] ctr_data[0]} outputs {cmap_out_data[0] pix_data[0]}}
} $level]
set buses [dict create]
foreach pin $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
    dict set buses $base [expr {max($index + 1, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $pin 0
  }
}
set verilog [list "module handoff_probe (clk);" "  input clk;"]
dict for {base bits} $buses {
  if {$base eq "clk"} { continue }
  lappend verilog [expr {$bits ? "  wire \[[expr {$bits - 1}]:0\] net_$base;" : "  wire net_$base;"}]
}
set index 0
foreach pin [dict get $probes inputs] {
  regsub {^(\w+)} $pin {net_\1} net
  lappend verilog "  wire launch_d$index;" \
    "  DFFHQNx1_ASAP7_75t_R launch$index (.CLK(clk), .D(launch_d$index), .QN($net));"
  incr index
}
set index 0
foreach pin [dict get $probes outputs] {
  regsub {^(\w+)} $pin {net_\1} net
  lappend verilog "  wire capture_q$index;" \
    "  DFFHQNx1_ASAP7_75t_R capture$index (.CLK(clk), .D($net), .QN(capture_q$index));"
  incr index
}
set connections [list ".clk(clk)"]
dict for {base bits} $buses {
  if {$base ne "clk"} { lappend connections ".$base\(net_$base\)" }
}
lappend verilog "  $design u_block ([join $connections {, }]);" "endmodule"
set channel [open $probe_dir/probe_$corner.v w]
puts $channel [join $verilog \n]
close $channel
read_verilog $probe_dir/probe_$corner.v
link_design handoff_probe

# Time the paths through the probed pins
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
foreach pin [concat [dict get $probes inputs] [dict get $probes outputs]] {
  set paths [find_timing_paths -through [get_pins u_block/$pin] -path_delay max]
  if {[llength $paths] == 0} {
    lappend failures "no path through $pin"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "path through u_block/%s: setup slack %.1f ps at %s" $pin $slack $corner]
  if {$pin eq [lindex [dict get $probes inputs] 0]} {
    report_checks -through [get_pins u_block/$pin] -format full_clock_expanded -digits 1
  }
}

# Read the clock insertion delay of the view at a 20 ps clock slew
set source [open $views/${design}_$corner.lib]
set text [read $source]
close $source
set slews [split [lindex [regexp -inline {lu_table_template\(template_2\).*?index_1\("([^"]*)"\)} $text] 1] ,]
set position [lsearch -exact -real $slews 20]
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {[regexp "timing_type : $type;\\s*cell_rise\\(template_2\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" $text -> values]} {
    puts [format "%s at clk, rising, 20 ps slew: %.1f ps" $type [lindex [split $values ,] $position]]
  } else {
    lappend failures "no $type in the timing view"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "$design $corner abstract and timing view read back"
