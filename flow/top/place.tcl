source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/scan.tcl
source flow/common/flavors.tcl
source flow/common/risers.tcl
source flow/common/spares.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/floorplan.odb
read_sdc $top(sdc)

# BROADCAST RISERS
keep_broadcast_risers $top(tile_master) $top(riser_buffer) $top(riser_gap)

# LANE REGIONS
# The broadcast and row mux registers stay in a band along the foot of the
# stack, each bit in the lane of the tile pins that it drives or reads.
# Placement would else pull them towards the memories and draw the tile
# wires across the strip. A region takes its own cells alone, so the band is
# kept narrow.
proc register_lane {name} {
    if {![regexp {^u_\w+\.(\w+)\[(\d+)\]} $name -> register bit]} {
        return ""
    }
    switch $register {
        bc_col - row_data { return [expr {$bit / 32}] }
        bc_col_pred { return [expr {$bit / 4}] }
        bc_row { return [expr {($bit % 64) / 8}] }
        bc_row_pred { return [expr {$bit % 8}] }
    }
    return ""
}

# The gates that feed only such a register, such as the row mux's AND-OR
# tree, join its lane too.
proc lane_cone {inst depth} {
    set cone {}
    if {$depth == 0} {
        return $cone
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 2} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$source isDoNotTouch]} continue
        lappend cone $source {*}[lane_cone $source [expr {$depth - 1}]]
    }
    return $cone
}

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set foot ""
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $top(tile_master)} continue
    set y [[$inst getBBox] yMin]
    if {$foot eq "" || $y < $foot} {
        set foot $y
    }
}
set foot [expr {$foot - round($top(tile_channel) * $dbu)}]
set band_bottom [expr {$foot - round($top(foot_band) * $dbu)}]
set spans {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    lappend spans $lane [lane_span $block(width) $lane]
}
lappend spans control [control_span $block(width)]
foreach {lane span} $spans {
    lassign $span x0 x1
    set region [odb::dbRegion_create $block_db foot_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] $band_bottom [expr {round($x1 * $dbu)}] $foot
    set lane_group($lane) [odb::dbGroup_create $region foot_$lane]
}

# The risers join the band at the lane of their tile pins, so that placement
# cannot draw them away from the stack.
proc lane_at {x spans} {
    foreach {lane span} $spans {
        lassign $span x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $lane
        }
    }
    return [lindex $spans 0]
}

set grouped 0
foreach inst [$block_db getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match riser* $name]} {
        set lane [lane_at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] $spans]
        $lane_group($lane) addInst $inst
        incr grouped
        continue
    }
    set lane [register_lane $name]
    if {$lane eq ""} continue
    foreach member [lsort -unique [list $inst {*}[lane_cone $inst $top(lane_cone_depth)]]] {
        if {[$member getGroup] ne "NULL"} continue
        $lane_group($lane) addInst $member
        incr grouped
    }
}
puts "Lane regions: $grouped cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $top(density)

# SPARE CELLS
# The south region below the broadcast band is parted into a grid of areas,
# and each that holds cells gets a group in the least crowded spot of its
# middle half, clear of the memories' halos and of the band. The top row's
# groups stand in the quarter next to the band, for the broadcast and row
# mux registers in it.
set core [$block_db getCoreArea]
set spare_x0 [expr {[$core xMin] / double($dbu)}]
set spare_y0 [expr {[$core yMin] / double($dbu)}]
set spare_width [expr {([$core xMax] - [$core xMin]) / double($dbu) / $top(spare_columns)}]
set spare_height [expr {($band_bottom / double($dbu) - $spare_y0) / $top(spare_rows)}]
set spare_areas {}
for {set row 0} {$row < $top(spare_rows)} {incr row} {
    for {set column 0} {$column < $top(spare_columns)} {incr column} {
        set x [expr {$spare_x0 + $column * $spare_width}]
        set y [expr {$spare_y0 + $row * $spare_height}]
        set area [list r${row}c$column $x $y [expr {$x + $spare_width}] [expr {$y + $spare_height}]]
        if {$row == $top(spare_rows) - 1} {
            lappend area [expr {$y + 0.75 * $spare_height}] [expr {$y + $spare_height}]
        }
        lappend spare_areas $area
    }
}
# Pairs of memories share their channels, and a grid area there holds too
# little of a channel for a group, so each channel is an area of its own, with
# its group in the middle third of the memories' height.
if {$top(macro_pairs)} {
    set boxes [lsort -real -index 0 [lmap name $top(macros) {
        set box [[$block_db findInst $name] getBBox]
        list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]]
    set channel 0
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        lassign $west - y0 x0 y1
        set x0 [expr {$x0 + $top(macro_halo)}]
        set x1 [expr {[lindex $east 0] - $top(macro_halo)}]
        if {$x1 - $x0 > $spares(group_width)} {
            set third [expr {($y1 - $y0) / 3.0}]
            lappend spare_areas [list channel$channel $x0 $y0 $x1 $y1 [expr {$y0 + $third}] [expr {$y1 - $third}]]
            incr channel
        }
    }
}
insert_spare_groups [spare_sites $spare_areas $top(spare_min_area) [spare_keepouts $top(macro_halo)]] \
    $top(spare_mix) [[$block_db findBTerm clk] getNet] scan_en

# The port strip's groups stand among the pin registers, where port and hold
# buffers crowd, so room is held around them.
hold_spare_room [expr {$top(margin) + $top(port_strip)}] $top(spare_room_x) $top(spare_room_y)

# SCAN CHAINS
# Stitched by location once cells have their rough places, spare flops
# included. The chains start and end at the scan pins in the middle of the
# south edge.
stitch_scan_chains scan_in scan_out $top(scan_bits) $top(scan_max_length) $top(scan_stripe) \
    [expr {$block(width) / 2}]

# REPAIR
# Every switching port gets a buffer of its own, and scan_en, reset and the
# broadcast nets get buffer trees.
estimate_parasitics -placement
buffer_ports

# The spare flops' scan enables moved to the port's buffer with every other
# load, and only then are the flops kept from repair.
keep_spare_flops 1

# A repair that replaced a port's buffer left the new one up to 76 um from
# its pin, and the block's timing views then priced that wire 14 ps apart
# from the block's own timing.
hold_port_buffers
set_max_fanout $top(max_fanout) [current_design]
repair_design
repair_timing -setup

# THRESHOLD FLAVORS
# Setup repair takes SLVT freely. Cells with the most slack go back to LVT
# until SLVT is within its share, and a second repair keeps every flavor.
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(fast_share) {150 100 60 40 25 10}
set_opt_config -keep_sizing_vt 1
repair_timing -setup -skip_vt_swap

# LEGALIZATION
detailed_placement
check_placement -verbose
hold_spare_groups
check_spare_reach $top(spare_reach)

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl
write_stage_reports $build place

# CONGESTION
# A global route of a copy tells whether and where the placement crowds.
predict_congestion $build/place_congestion.rpt

write_db $build/place.odb
write_def $build/place.def
