`verilator_config

// The scan inputs are left open until the chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/ras_tile.sv" -match "*west_scan*"
