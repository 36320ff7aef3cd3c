`verilator_config

// The package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/mma_pkg.sv"

// Scan chains are stitched after layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/mma_tile.sv" -match "*'scan_in'*"

// Phase bit 1 counts only at 16 lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/mma_tile_lane.sv" -match "*'phase'*"
