`verilator_config

// The package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/mma_pkg.sv"

// Scan chains are stitched after layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/mma_tile.sv" -match "*'scan_in'*"

// Phase bit 1 counts only at 16 lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/mma_tile_lane.sv" -match "*'phase'*"

// The 16-lane derivative keeps the package's name in a file of its own, and
// takes its tile's cell name from MMA_L16
lint_off -rule DECLFILENAME -file "*rtl/mma_lanes_pkg_l16.sv" -match "*'mma_lanes_pkg'*"
lint_off -rule DECLFILENAME -file "*rtl/mma_tile.sv" -match "*'mma_tile_l16'*"
