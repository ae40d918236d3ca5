# Layout tool hooks for the top

source [file join [file dirname [info script]] layout_hooks.tcl]

# Leave out the repair of nets that switching neighbours might disturb
# No limit asks for it. Over the tiles and memories it put 16,000 buffers on 14,000 nets at global
# route, where the nets of the top carry no such risk that sign-off judges.
proc hook_quiet_nets {} {
  set_signoff_parts -noise_cures 0
}

# Keep the tile trunk on M6 and M7, with the nets of each level of one length
proc hook_trunk_routing {levels} {
  foreach nets $levels {
    set_net_routing -layers M6-M7 -match_length 0.5 [get_nets $nets]
  }
}
