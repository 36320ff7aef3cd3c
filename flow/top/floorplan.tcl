source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source $::env(LEVEL_SETTINGS)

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
set y [expr {$top(margin) + $top(port_strip)}]
if {$top(macro_pairs)} {
    # Pairs face their pin edges across a shared channel, and stand back to
    # back only their halos apart, so the channels are the row's slack over
    # the pairs.
    set pairs [expr {[llength $top(macros)] / 2}]
    set channel [expr {($width - $macro_width - 2 * $pairs * $top(macro_halo)) / $pairs}]
    set gaps {}
    foreach name $top(macros) orient $top(macro_orients) {
        if {$orient ne "MY"} {
            lappend gaps $channel
        } elseif {![llength $gaps]} {
            lappend gaps $top(macro_halo)
        } else {
            lappend gaps [expr {2 * $top(macro_halo)}]
        }
    }
} else {
    set channel [expr {($width - $top(margin) - $macro_width) / [llength $top(macros)]}]
    set gaps [lrepeat [llength $top(macros)] $channel]
    set top(macro_orients) [lrepeat [llength $top(macros)] $top(macro_orient)]
}
set x 0.0
set channel_spans {}
foreach name $top(macros) orient $top(macro_orients) gap $gaps {
    set inst [$block_db findInst $name]
    if {$orient ne "MY"} {
        lappend channel_spans [list [expr {$x + $top(macro_halo)}] [expr {$x + $gap - $top(macro_halo)}]]
    }
    set x [expr {$x + $gap}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$y + [[$inst getMaster] getHeight] / double($dbu) + $top(macro_halo) > $south} {
        error "Macro row: $name reaches into the tile stack"
    }
}
puts [format "Macro row: %d macros, channels of %.2f um" [llength $top(macros)] $channel]

# With pairs, the M5 straps take the offset that keeps one whole pair
# farthest inside every channel's rows, on the manufacturing grid.
if {$top(macro_pairs)} {
    set pair_width [expr {2 * $top(m5_width) + $top(m5_spacing)}]
    set best_clearance -1e9
    for {set step 0} {$step * 0.036 < $top(m5_pitch)} {incr step} {
        set offset [expr {$step * 0.036}]
        set clearance 1e9
        foreach span $channel_spans {
            lassign $span x0 x1
            set inside -1e9
            for {set k [expr {int(floor(($x0 - $offset) / $top(m5_pitch)))}]} {$offset + $k * $top(m5_pitch) < $x1} {incr k} {
                set left [expr {$offset + $k * $top(m5_pitch) - $top(m5_width) / 2}]
                set inside [expr {max($inside, min($left - $x0, $x1 - $left - $pair_width))}]
            }
            set clearance [expr {min($clearance, $inside)}]
        }
        if {$clearance > $best_clearance} {
            set best_clearance $clearance
            set top(m5_offset) $offset
        }
    }
    if {$best_clearance < 0} {
        error [format "Macro row: no M5 strap offset leaves a pair inside every channel (best %.2f um)" $best_clearance]
    }
    puts [format "Macro row: M5 pairs at offset %.3f um, at least %.2f um inside every channel's rows" \
        $top(m5_offset) $best_clearance]
}

# TAPS
# Rows within a channel's width of a tile are cut, so the channels between
# tiles carry wires alone.
tapcell -distance $top(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $top(macro_halo) -halo_width_y $top(tile_channel)

# POWER GRID
# The south region has M1 and M2 rails under an M5 and M6 mesh, and an M8
# and M9 mesh spans the die. Over the tiles the M8 pairs drop onto the
# tiles' M5 straps through stacked vias in M6 and M7. In the south region M8
# reaches M6 through M7 straps instead, since stacked vias there would cut
# the M6 tracks that the block's logic routes on. The memories' M4 pins are
# reached by M5, M6 and M7 straps of their own.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $top(m5_width) -spacing $top(m5_spacing) -pitch $top(m5_pitch) \
    -offset $top(m5_offset)

# M6 and M8 run across the south region alone. The lowest M8 pair lies over
# the pin strip below the memories. Offsets place the centre of a pair's
# first strap.
set south_height [expr {$south - $top(margin)}]
set m8_pair [expr {2 * $top(m8_width) + $top(m8_spacing)}]
set m6_pair [expr {2 * $top(m6_width) + $top(m6_spacing)}]
set m8_count [expr {int(($south_height - $top(m8_offset) - $m8_pair) / $top(m8_pitch)) + 1}]
add_pdn_stripe -grid core -layer M8 -width $top(m8_width) -spacing $top(m8_spacing) -pitch $top(m8_pitch) \
    -offset $top(m8_offset) -number_of_straps $m8_count
set m6_offset [expr {$top(m8_offset) + ($top(south_pitch) + $top(m8_width) + $top(m8_spacing)) / 2.0 \
    - ($top(m6_width) + $top(m6_spacing)) / 2.0}]
set m6_count [expr {int(($south_height - $m6_offset - $m6_pair) / $top(south_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $top(m6_width) -spacing $top(m6_spacing) -pitch $top(south_pitch) \
    -offset $m6_offset -number_of_straps $m6_count

# M7 straps run at half the tiles' strap pitch, every other one on the
# tracks over the tiles' M5 straps, which the vias down to those straps
# block anyway.
set tile_master [[ord::get_db] findMaster $top(tile_master)]
set strap_x ""
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ne "GROUND"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {$strap_x eq "" || $x < $strap_x} {
                set strap_x $x
            }
        }
    }
}
add_pdn_stripe -grid core -layer M7 -width $top(m7_width) -spacing $top(m7_spacing) -pitch $top(m7_pitch) \
    -offset $strap_x -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $top(m9_width) -spacing $top(m9_spacing) -pitch $top(m9_pitch) \
    -offset $top(m9_offset)

# The deck wants 45 nm between V6 cuts and between V7 cuts, and 57 nm
# between V8 cuts, wider than the default via arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $top(stack_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $top(stack_cut_pitch)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top(m9_cut_pitch)

# TILES
# Pairs of M8 spread evenly over each tile.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $top(tile_master) -starts_with POWER
set tile_pitch [expr {$tile_height / $top(tile_m8_pairs)}]
add_pdn_stripe -grid tiles -layer M8 -width $top(m8_width) -spacing $top(m8_spacing) -pitch $tile_pitch \
    -offset [expr {($tile_pitch - $m8_pair + $top(m8_width)) / 2.0}] -number_of_straps $top(tile_m8_pairs)
# The M6 and M7 pieces of each stack may be no taller than 0.64 um (M6.W.2),
# so a stack takes a few rows of cuts, not the whole M8 width.
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $top(stack_cut_pitch) -max_rows $top(stack_rows)
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch $top(m9_cut_pitch)

# MEMORIES
# Sign-off draws each memory's current at the middle of its supply pins, on
# one of the register file's thin M4 strips, so the narrow register files get
# closer M5 and M6 straps. The first strap stands well inside the pin edge,
# where the router needs M5 to reach the pins.
foreach {name cells pitch m6_pitch} [list rams fakeram7_64x256 $top(ram_m5_pitch) $top(south_pitch) \
        files fakeregfile_128x64 $top(file_m5_pitch) $top(file_m6_pitch)] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -starts_with POWER \
        -halo [list $top(macro_halo) $top(macro_halo) $top(macro_halo) $top(macro_halo)]
    add_pdn_stripe -grid $name -layer M5 -width $top(m5_width) -spacing $top(m5_spacing) -pitch $pitch \
        -offset $top(memory_m5_offset)
    add_pdn_stripe -grid $name -layer M6 -width $top(m6_width) -spacing $top(m6_spacing) -pitch $m6_pitch \
        -offset 2.0
    add_pdn_stripe -grid $name -layer M7 -width $top(m7_width) -spacing $top(m7_spacing) -pitch $top(m7_pitch) \
        -offset 1.5
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $top(stack_cut_pitch)
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch $top(stack_cut_pitch)
}

# The report of vias that could not be made is written only when there are
# some, so an old one goes first.
file delete -force $build/grid_failed_vias.rpt
pdngen -failed_via_report $build/grid_failed_vias.rpt

# REGISTER FILE PIN EDGE
# The register file's abstract starts its M4 supply strips 24 nm from the
# pin ends, inside the end-of-line keep-out of M4, and a via dropped onto a
# pin beside a strip breaks it. V4 is blocked along the pin edge, so that
# the router enters every pin on M4 from the west.
lassign $top(file_pin_blockage) layer west east
set layer [[ord::get_db_tech] findLayer $layer]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $top(file_master)} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block_db $layer [expr {[$box xMax] - round($east * $dbu)}] [$box yMin] \
            [expr {[$box xMax] - round($west * $dbu)}] [$box yMax]
    } else {
        odb::dbObstruction_create $block_db $layer [expr {[$box xMin] + round($west * $dbu)}] [$box yMin] \
            [expr {[$box xMin] + round($east * $dbu)}] [$box yMax]
    }
    puts "Pin edge of [$inst getName]: [$layer getName] blocked"
}

# PINS
# Each row of the pin file places one port at its centre on the south edge.
# A row on a track that a strap now covers stops the floorplan, so that the
# pin file is mended rather than a pin moved.
set free {}
foreach x [free_tracks $top(pin_layer) $top(pin_clearance) $top(pin_length)] {
    dict set free [ord::microns_to_dbu $x] 1
}
set y [expr {[ord::dbu_to_microns [[$block_db getDieArea] yMin]] + $top(pin_length) / 2}]
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $top(pin_layer)] getWidth]]
set placed {}
if {![file exists $top(pin_file)]} {
    # A new outline has no pin file yet. Its pins are spread in the byte-lane
    # order over each lane's span, and the control ports over the middle, on
    # the free tracks; the pin file is then written from this floorplan and
    # committed, and the stage fails until it is.
    proc lane_pins {lane} {
        set names {}
        for {set byte [expr {4 * $lane}]} {$byte < 4 * $lane + 4} {incr byte} {
            foreach port {op_col op_row ld_data ro_data} {
                for {set bit 0} {$bit < 8} {incr bit} {
                    lappend names "$port\[[expr {8 * $byte + $bit}]\]"
                }
            }
            lappend names "op_col_pred\[$byte\]" "op_row_pred\[$byte\]"
        }
        return $names
    }
    set tracks [lsort -real [dict keys $free]]
    set tracks [lmap x $tracks {ord::dbu_to_microns $x}]
    array set taken {}
    for {set lane 0} {$lane < $lanes(count)} {incr lane} {
        place_south_pins [lane_pins $lane] {*}[lane_span $width $lane] $top(pin_layer) $top(pin_length) tracks taken
    }
    set control {}
    foreach port {scan_in op_valid op_ready op_cmd ld_valid ld_ready ld_row rst_n clk scan_en ro_valid ro_ready
                  ro_tag scan_out} {
        lappend control {*}[lsort -dictionary [lmap bit [get_ports $port] {get_full_name $bit}]]
    }
    place_south_pins $control {*}[control_span $width] $top(pin_layer) $top(pin_length) tracks taken
    write_db $build/floorplan.odb
    write_def $build/floorplan.def
    error "Pins: no pin file $top(pin_file); write it from $build/floorplan.def by the lane order"
}
set pin_file [open $top(pin_file)]
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} continue
    lassign [split $line ,] name direction lane byte layer x
    if {$layer ne $top(pin_layer) || ![dict exists $free [ord::microns_to_dbu $x]]} {
        error "Pins: $name at $x um on $layer is not on a free $top(pin_layer) track"
    }
    set bterm [$block_db findBTerm $name]
    if {$bterm eq "NULL" || [string tolower [$bterm getIoType]] ne $direction} {
        error "Pins: $name is not an $direction port of $top(top)"
    }
    if {[dict exists $placed $name]} {
        error "Pins: $name is in the pin file twice"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $top(pin_length)]
    dict set placed $name 1
}
close $pin_file
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "Pins: port [$bterm getName] is not in the pin file"
    }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
