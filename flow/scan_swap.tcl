# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_stage 3_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find every plain flop by its master
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
  } elseif {[string match DFF* $master_name]} {
    error "[$inst getName]: $master_name has no scan twin of the same polarity"
  }
}
puts "swapping [llength $flops] flops"

# Replace each flop by the scan flop of the same drive
# The scan input is tied to the flop's own QN, so every chain is open until stitching.
foreach entry $flops {
  lassign $entry inst scan_master_name
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master_name] $name]
  dict for {pin net} $pins {
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
}
global_connect

save_stage 4_scan_swap
