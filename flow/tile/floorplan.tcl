source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source $::env(LEVEL_SETTINGS)

read_verilog $build/synth.v
link_design $tile(top)
read_sdc $tile(sdc)

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE
# The height is rounded up to whole rows, and held to the die area's goal.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_width [expr {$block(width) - 2 * $tile(margin_x)}]
set core_height [expr {$cell_area * $tile(growth) / $tile(utilization) / $core_width}]
set rows [expr {int(ceil($core_height / $kit(row_height)))}]
set most_rows [expr {int(floor(($tile(max_die_area) / $block(width) - 2 * $tile(margin_y)) / $kit(row_height)))}]
if {$rows > $most_rows} {
    puts "Outline: $rows rows would pass the die area's goal, so the tile keeps $most_rows"
    set rows $most_rows
}
set height [expr {$rows * $kit(row_height) + 2 * $tile(margin_y)}]
puts [format "Outline: scan netlist %.1f um2, %d rows, die %.3f x %.3f um" $cell_area $rows $block(width) $height]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $block(width) $height] \
    -core_area [list $tile(margin_x) $tile(margin_y) [expr {$block(width) - $tile(margin_x)}] [expr {$height - $tile(margin_y)}]]
source $kit(platform)/openRoad/make_tracks.tcl
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# TAPS
tapcell -distance $tile(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $tile(pin_layer)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile(strap_width) -spacing $tile(strap_spacing) \
    -pitch $tile(strap_pitch) -offset $tile(strap_offset) -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# PINS
# Each lane's bytes in turn: the column byte, its predicate bit and the read
# byte, then the row slice byte of the lane's own number with its predicate
# bit, so that the row slice rises spread over the width. Control, clock,
# reset and scan take the middle.
set tracks [free_tracks $tile(pin_layer) $tile(pin_clearance) $tile(pin_length)]
array set taken {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    set names {}
    for {set byte [expr {4 * $lane}]} {$byte < 4 * $lane + 4} {incr byte} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "bc_col\[[expr {8 * $byte + $bit}]\]"
        }
        lappend names "bc_col_pred\[$byte\]"
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "rd_data\[[expr {8 * $byte + $bit}]\]"
        }
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "bc_row\[[expr {8 * $lane + $bit}]\]"
    }
    lappend names "bc_row_pred\[$lane\]"
    place_south_pins $names {*}[lane_span $block(width) $lane] $tile(pin_layer) $tile(pin_length) tracks taken
}

set control {}
foreach port {bc_valid bc_op bc_rows bc_size bc_row_signed bc_col_signed bc_phase bc_row_half bc_cg_override
              rst_n clk scan_en scan_in scan_out rd_valid} {
    lappend control {*}[lsort -dictionary [lmap bit [get_ports $port] {get_full_name $bit}]]
}
place_south_pins $control {*}[control_span $block(width)] $tile(pin_layer) $tile(pin_length) tracks taken

write_db $build/floorplan.odb
write_def $build/floorplan.def
