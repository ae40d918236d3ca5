# Tile constraints, scan shift
set clock_period 10000
set scan_en_value 1
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]
