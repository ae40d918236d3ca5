# Tile constraints, functional mode
set clock_period 1000
set scan_en_value 0
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]
