source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/pins.tcl

read_verilog $build/synth.v
link_design $top(top)
read_sdc $top(sdc)

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE
# The core spans the die but for a margin at the south edge, since the tiles
# reach the die's other three edges.
set width $block(width)
set height [expr {round($width / $block(aspect) * 1000) / 1000.0}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $top(margin) $width $height]
source $kit(platform)/openRoad/make_tracks.tcl
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# TILE STACK
# Full-width strips from the top edge down, u_tile7 highest.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tiles [lsort -dictionary [lmap inst [$block_db getInsts] {
    expr {[[$inst getMaster] getName] eq $top(tile_master) ? [$inst getName] : [continue]}
}]]
set tile_height [expr {[[[ord::get_db] findMaster $top(tile_master)] getHeight] / double($dbu)}]
set count [llength $tiles]
foreach name $tiles {
    set index [string range $name [string length u_tile] end]
    set y [expr {$height - ($count - $index) * $tile_height - ($count - 1 - $index) * $top(tile_channel)}]
    set inst [$block_db findInst $name]
    $inst setOrient R0
    $inst setLocation 0 [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set south [expr {$height - $count * $tile_height - ($count - 1) * $top(tile_channel) - $top(tile_channel)}]
puts [format "Outline: die %.3f x %.3f um, tiles %.3f um high, south region %.3f um" $width $height $tile_height $south]

# MACRO ROW
# The placer snaps each macro so that its pins lie on tracks.
set macro_width 0.0
foreach name $top(macros) {
    set master [[$block_db findInst $name] getMaster]
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
}
set channel [expr {($width - $top(margin) - $macro_width) / [llength $top(macros)]}]
set y [expr {$top(margin) + $top(port_strip)}]
set x 0.0
foreach name $top(macros) {
    set inst [$block_db findInst $name]
    set x [expr {$x + $channel}]
    place_macro -macro_name $name -location [list $x $y] -orientation $top(macro_orient)
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$y + [[$inst getMaster] getHeight] / double($dbu) + $top(macro_halo) > $south} {
        error "Macro row: $name reaches into the tile stack"
    }
}
puts [format "Macro row: %d macros, channels of %.2f um" [llength $top(macros)] $channel]

# TAPS
# Rows within a channel's width of a tile are cut, so the channels between
# tiles carry wires alone.
tapcell -distance $top(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $top(macro_halo) -halo_width_y $top(tile_channel)

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $top(mesh_width) -spacing $top(mesh_spacing) -pitch $top(mesh_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $top(mesh_pitch) -offset 1.0
# M8 pairs repeat at the tile pitch, one across the middle of each tile.
set tile_pitch [expr {$tile_height + $top(tile_channel)}]
set pair [expr {2 * $top(upper_width) + $top(upper_spacing)}]
set first_tile [expr {$south + $top(tile_channel)}]
set offset [expr {fmod($first_tile + ($tile_height - $pair) / 2 - $top(margin), $tile_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top(upper_width) -spacing $top(upper_spacing) -pitch $tile_pitch -offset $offset
add_pdn_stripe -grid core -layer M9 -width $top(upper_width) -spacing $top(upper_spacing) -pitch $top(upper_pitch) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles join the upper mesh from their M5 straps, memories their M4 pins
# through M5 straps of their own.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $top(tile_master)
add_pdn_connect -grid tiles -layers {M5 M8}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
    -halo [list $top(macro_halo) $top(macro_halo) $top(macro_halo) $top(macro_halo)]
add_pdn_stripe -grid memories -layer M5 -width $top(mesh_width) -spacing $top(mesh_spacing) -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# PINS
set tracks [free_tracks $top(pin_layer) $top(pin_clearance) $top(pin_length)]
array set taken {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    place_south_pins [lane_pins $lane] {*}[lane_span $width $lane] $top(pin_layer) $top(pin_length) tracks taken
}
place_south_pins [control_pins] {*}[control_span $width] $top(pin_layer) $top(pin_length) tracks taken

# Pin file for the hand-off: port, layer and centre.
set pin_file [open $build/pins.csv w]
puts $pin_file "port,layer,x_um,y_um"
foreach bterm [lsort -dictionary [lmap b [$block_db getBTerms] {$b getName}]] {
    set pins [[$block_db findBTerm $bterm] getBPins]
    if {[llength $pins] != 1} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    puts $pin_file [format "%s,%s,%.3f,%.3f" $bterm [[$box getTechLayer] getName] \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
close $pin_file

write_db $build/floorplan.odb
write_def $build/floorplan.def
