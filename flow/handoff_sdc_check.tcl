# Hand-off constraints read-back

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set design [dict get {tile ras_tile top ras_top} $level]
set views $::env(FLOW_HANDOFF_DIR)
set sdc $views/${design}_${mode}_$corner.sdc
set netlist $views/$design.v
set parasitics $views/${design}_$corner.spef
set failures {}

# Stop on a missing or empty view
set inputs [list $sdc $netlist $parasitics]
if {$level eq "top"} { lappend inputs $::env(FLOW_TILE_HANDOFF_DIR)/ras_tile_$corner.lib }
foreach view $inputs {
  if {![file exists $view] || [file size $view] == 0} {
    puts "missing or empty view $view"
    exit 1
  }
}

# Refuse constraints that lean on another file or on variables
set source [open $sdc]
set text [read $source]
close $source
set patterns {{^\s*source\M} {/opt/} {\$::} {\$\{} {\[expr\M} {at_mean_arrival} {\$(clock_period|outside|scale)\M}}
foreach line [split $text \n] {
  foreach pattern $patterns {
    if {[regexp -- $pattern $line]} {
      lappend failures "unresolved line: [string trim $line]"
      break
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}

# Load the netlist with the kit's cells, the memories and the tile's hand-off views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [kit_libs [dict get $corner_codes $corner]] { read_liberty $lib }
if {$level eq "top"} {
  foreach ram {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform_dir/lef/$ram.lef
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
  read_lef $::env(FLOW_TILE_HANDOFF_DIR)/ras_tile.lef
  read_liberty $::env(FLOW_TILE_HANDOFF_DIR)/ras_tile_$corner.lib
}
read_verilog $netlist
link_design $design
read_spef $parasitics

# Read the constraints alone and time the block
read_sdc $sdc
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {$clocks ne "clk"} { lappend failures "clocks read: $clocks" }
set period [get_property [get_clocks clk] period]
set constrained [llength [all_outputs]]
puts [format "%s %s at %s: clock period %.1f ps, %d inputs and %d outputs" $design $mode $corner $period \
  [llength [all_inputs]] $constrained]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps, setup tns %.1f ps" $setup $hold \
  [sta::total_negative_slack -max]]
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
if {abs($setup) > 1e6 || abs($hold) > 1e6} { lappend failures "no timed path" }

# Report the one path between two ports, which counts both ends from the reference register
if {$level eq "top"} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports ctr_ready] -path_delay $delay] 0]
    puts [format "rst_n to ctr_ready, %s: slack %.1f ps" [dict get {max setup min hold} $delay] [get_property $path slack]]
  }
}

# Fail on an unclocked register, an unconstrained endpoint or an input without a delay
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock}
if {[string trim $report] ne ""} {
  puts $report
  lappend failures "the timer's setup check is not clean"
} else {
  puts "setup check clean: every register clocked, every endpoint and input constrained"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "$design $mode $corner constraints read back"
