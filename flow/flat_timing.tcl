# Flat timing across the tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_code [dict get {slow SS fast FF} $corner]
set out $::env(FLAT_OUT)
set session $out/${mode}_$corner
file mkdir $session
set_thread_count 4

set passed 0
set failed 0
set checks {}

# Record one judged figure
proc judge {name ok detail} {
  global passed failed checks
  if {$ok} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  lappend checks "$word $name: $detail"
  puts "$word $name: $detail"
}

# End the session with the count of checks
proc finish {} {
  global passed failed session checks
  set channel [open $session/result.txt w]
  puts $channel [join $checks \n]
  puts $channel "$passed passed, $failed failed"
  close $channel
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Collect the kit's cells of the corner and the memories
# The FF corner has a second, later SIMPLE_RVT file, so every file is named by its release.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner_code}_nldm_$release
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib

# Check that every input is there
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set top_db $::env(FLAT_TOP_DB)
set sdc $::env(FLAT_SDC)
set inputs [concat $libraries [list $tile_netlist $tile_spef $top_netlist $sdc]]
if {$top_spef ne ""} {
  lappend inputs $top_spef
} else {
  lappend inputs $top_db
}
lappend checks "flat timing: $mode mode, $corner corner, constraints $::env(FLAT_SDC)"
puts [lindex $checks end]

# Drop the clock arrivals of an earlier run, which the slow functional session writes anew
set arrivals $out/clock_arrival_all.txt
set writes_arrivals [expr {$corner eq "slow" && $mode eq "func"}]
if {$writes_arrivals} { file delete $arrivals }

foreach path $inputs {
  if {$path eq "" || ![file isfile $path]} {
    judge "input" 0 "[expr {$path eq "" ? "a required input is not named" : "$path is missing"}]"
  }
}
if {$failed} { finish }

foreach library $libraries { read_liberty $library }

# Estimate the top's parasitics from its placement while no extraction exists
# The kit's Liberty must be read first, since the estimate is written in its units.
set estimate 0
if {$top_spef eq ""} {
  set estimate 1
  read_db $top_db
  source $platform_dir/setRC.tcl
  set top_spef $session/top_estimate.spef
  estimate_parasitics -placement -spef_file $top_spef
}
set top_source [expr {$estimate ? "estimated from the placement in $top_db (estimate)" : $top_spef}]
foreach line [list "tile: $tile_netlist, parasitics $tile_spef" "top: $top_netlist, parasitics $top_source"] {
  lappend checks $line
  puts $line
}

# Link the top with every tile as its netlist
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier ras_top
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_tile$index $tile_spef
}
read_spef $top_spef

# Fail on loaded nets left without parasitics
# Tie cells have no inputs and drive constants, so their nets need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set inputs_of_cell [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $inputs_of_cell] && [llength $loads]} {
    lappend missing $name
  }
}
judge "parasitics" [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? ", first [lrange $missing 0 2]" : ""}]"

# Propagate the clock only where the top has a tree
# A top without one drives register clock pins from the clock port, whose single estimated net would
# give nanoseconds of latency, so the clock then stays ideal at every register.
set clock_loads {}
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  dict set clock_loads [get_full_name $pin] 1
}
set top_tree 1
foreach pin [all_registers -clock_pins] {
  if {[dict exists $clock_loads [get_full_name $pin]]} {
    set top_tree 0
    break
  }
}
if {$top_tree} {
  set ::clock_tree_built 1
} else {
  lappend checks "top: no clock tree, clocks are ideal (estimate)"
  puts [lindex $checks end]
}

# Read the top's constraints for the mode and corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
read_sdc $sdc

# List the pins that each class of paths crosses, hop by hop
set classes {}
foreach {class pattern} {
  carry east_carry*
  lanes east_lane_*
  "row end and apply" east_row_*
  "passing bus" east_cmap_*
  "configuration chain" east_cfg_*
  "scan hops" east_scan*
} {
  for {set index 0} {$index < 7} {incr index} {
    dict lappend classes $class "tile $index > [expr {$index + 1}]" u_tile$index/$pattern
  }
}
dict lappend classes "top into tile 0" "top > tile 0" u_tile0/west_*
dict lappend classes "tile 7 into top" "tile 7 > top" u_tile7/east_*
for {set index 0} {$index < 8} {incr index} {
  dict lappend classes "rows into top" "tile $index > top" u_tile$index/pix_*
  dict lappend classes "hold and reset" "top > tile $index" [list u_tile$index/hold u_tile$index/rst_n]
}

# Judge setup at the slow corner only, and hold at both
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set side_name {max setup min hold}

# Time every hop of every class, and judge each class by its worst path
set report $session/hops.rpt
set channel [open $report w]
set heading [format "%-16s %10s %7s %10s %7s" hop "setup ps" paths "hold ps" paths]
dict for {class hop_list} $classes {
  puts "\n$class"
  puts $heading
  puts $channel "\n$class\n$heading"
  set class_pins {}
  set worst {max "" min ""}
  set total {max 0 min 0}
  foreach {hop patterns} $hop_list {
    set pins [get_pins -quiet $patterns]
    lappend class_pins {*}$pins
    set row [format "%-16s" $hop]
    foreach side {max min} {
      if {$side ni $sides} {
        append row [format " %10s %7s" - -]
        continue
      }
      set ends {}
      if {[llength $pins]} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1]
      }
      set hop_worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$hop_worst eq "" || $slack < $hop_worst} { set hop_worst $slack }
      }
      if {$hop_worst ne "" && ([dict get $worst $side] eq "" || $hop_worst < [dict get $worst $side])} {
        dict set worst $side $hop_worst
      }
      dict incr total $side [llength $ends]
      append row [expr {[llength $ends] ? [format " %10.1f %7d" $hop_worst [llength $ends]] : [format " %10s %7d" none 0]}]
    }
    puts $row
    puts $channel $row
  }
  dict set pins_of_class $class $class_pins
  foreach side $sides {
    set check "[dict get $side_name $side], $class"
    if {[dict get $total $side] == 0} {
      judge $check 0 "no paths found"
    } else {
      judge $check [expr {[dict get $worst $side] >= 0}] \
        [format "worst %.1f ps over %d paths" [dict get $worst $side] [dict get $total $side]]
    }
  }
}
close $channel

# Judge the worst paths between registers of the whole flat design
# Port paths are only noted. The constraints refer port delays to the register nearest the mean
# clock arrival, which here is taken over the tiles' flops as well, so sign-off's run of the top,
# which sees only the top's own registers, is the one that judges them.
puts ""
foreach side $sides {
  set worst ""
  set failing 0
  set ends [find_timing_paths -path_delay $side -from [all_registers] -group_path_count 5000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    if {[get_ports -quiet [get_full_name [get_property $end endpoint]]] ne ""} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  set check "[dict get $side_name $side], whole design"
  if {$worst eq ""} {
    judge $check 0 "no paths found"
  } else {
    set count [expr {[llength $ends] == 5000 && $failing ? "$failing or more" : $failing}]
    judge $check [expr {$worst >= 0}] [format "worst %.1f ps between registers, %s endpoints failing" $worst $count]
  }
  set port_worst ""
  foreach end [concat \
      [find_timing_paths -path_delay $side -from [all_inputs] -group_path_count 1] \
      [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1]] {
    set slack [get_property $end slack]
    if {$port_worst eq "" || $slack < $port_worst} { set port_worst $slack }
  }
  if {$port_worst ne ""} {
    set note [format "note: %s at the ports %.1f ps, judged by sign-off" [dict get $side_name $side] $port_worst]
    lappend checks $note
    puts $note
  }
}

# Keep the worst path of each class
set paths_report $session/worst_paths.rpt
set channel [open $paths_report w]
puts $channel "Flat timing, $mode mode, $corner corner\ntile parasitics $tile_spef\ntop parasitics $top_source\n"
close $channel
dict for {class pins} $pins_of_class {
  if {![llength $pins]} continue
  foreach side $sides {
    set channel [open $paths_report a]
    puts $channel "\n$class, [dict get $side_name $side]"
    close $channel
    report_checks -path_delay $side -through $pins -format full_clock_expanded \
      -fields {slew capacitance} -digits 1 >> $paths_report
  }
}
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_report
}
puts "\nwrote $report and $paths_report"

# Write the late rising clock arrival at every tile flop
# Only where the top has a tree, so that an ideal clock never passes the skew target.
if {$writes_arrivals && $top_tree} {
  set channel [open $arrivals.part w]
  puts $channel "# late rising clock arrival at every tile flop, slow corner, ps"
  puts $channel "# tile parasitics $tile_spef"
  puts $channel "# top parasitics $top_source"
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_tile* $name]} continue
    puts $channel [format "%s %.2f" $name [get_property $pin arrival_max_rise]]
    incr count
  }
  close $channel
  file rename -force $arrivals.part $arrivals
  puts "wrote $arrivals ($count flops)"
} elseif {$writes_arrivals} {
  puts "no clock arrivals written: the top has no clock tree"
}

finish
