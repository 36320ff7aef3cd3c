# Spare cells for metal-only changes, in groups placed after global
# placement. Each group has the level's mix of gates and flops. A gate has
# every input on one of the group's own tie-low cells and its outputs open. A
# flop is a scan flop with only its data tied: its clock is on the ungated
# register clock, its scan enable on scan_en, and its scan input and output
# are left to the scan stage, which stitches it into a chain. A spare is
# named spare_GROUP_CELL_N, its tie cells spare_GROUP_tie_N, and each is kept
# from removal, resizing and buffering by every later repair, the flops only
# once their chains are laid and the ports buffered, since the tree, the scan
# stage and the port buffers reconnect them.

set spares(flavor) _ASAP7_75t_L
set spares(tie) {TIELOx1 L}
set spares(ties) 2
# A group is laid out over four rows of this width, so that the legalizer
# moves few cells to make room for it.
set spares(group_rows) 4
set spares(group_width) 3.24

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc is_spare_flop {inst} {
    global kit
    expr {[is_spare $inst] && [[$inst getMaster] findMTerm [lindex $kit(scan_pins) 1]] ne "NULL"}
}

# Spare flops are kept from repair only between the stages that reconnect
# them.
proc keep_spare_flops {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare_flop $inst]} continue
        $inst setDoNotTouch $keep
        incr count
    }
    puts "Spares: $count flops [expr {$keep ? {kept from repair} : {released for the tree and the chains}}]"
}

# Placed standard cell area by window of WIDTH x HEIGHT um, keyed by the
# window's column and row from the origin, counted at each cell's centre.
proc placed_area_map {origin_x origin_y width height} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set map {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set key [list [expr {int(floor(($x - $origin_x) / $width))}] [expr {int(floor(($y - $origin_y) / $height))}]]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[dict exists $map $key]} {
            set cell_area [expr {$cell_area + [dict get $map $key]}]
        }
        dict set map $key $cell_area
    }
    return $map
}

# Wire demand by window of WIDTH x HEIGHT um: each signal net of up to 40
# pins spreads its half-perimeter evenly over its pins' bounding box, as in
# a RUDY map. Clock nets are left out, since the tree is not built yet.
proc wire_demand_map {origin_x origin_y width height} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set map {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set count [expr {[llength $iterms] + [llength $bterms]}]
        if {$count < 2 || $count > 40} continue
        set xs {}
        set ys {}
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        foreach bterm $bterms {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set i0 [expr {int(floor(($x0 - $origin_x) / $width))}]
        set i1 [expr {int(floor(($x1 - $origin_x) / $width))}]
        set j0 [expr {int(floor(($y0 - $origin_y) / $height))}]
        set j1 [expr {int(floor(($y1 - $origin_y) / $height))}]
        set share [expr {($x1 - $x0 + $y1 - $y0) / (($i1 - $i0 + 1) * ($j1 - $j0 + 1))}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                dict set map [list $i $j] [expr {$share + ([dict exists $map [list $i $j]] ? [dict get $map [list $i $j]] : 0.0)}]
            }
        }
    }
    return $map
}

# Boxes in um that no group may overlap: macros and hardened blocks with a
# halo, and the regions that hold other cells by their own groups.
proc spare_keepouts {halo} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $boxes
}

# Boxes in um around the cells of the near-critical paths into PINS: the
# paths within WINDOW ps of the worst, up to COUNT of them, each cell with
# MARGIN um around it.
proc path_keepouts {pins window count margin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count $count -endpoint_path_count 1]
    if {![llength $ends]} {
        error "Spares: no path into the keep-out's pins"
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set insts {}
    set paths 0
    foreach end $ends {
        if {[sta::time_sta_ui [$end slack]] > $worst + $window} break
        incr paths
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} continue
            dict set insts [get_full_name [$pin instance]] 1
        }
    }
    set boxes {}
    foreach name [dict keys $insts] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
            [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
    }
    puts [format "Spares: %d paths within %.0f ps of the worst (%.1f ps) keep groups %.1f um off %d cells" \
        $paths $window $worst $margin [dict size $insts]]
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Areas {name_N x0 y0 x1 y1} that part a span {x0 x1} into COUNT equal
# parts between y0 and y1.
proc spare_areas_along {name span count y0 y1} {
    lassign $span x0 x1
    set width [expr {($x1 - $x0) / double($count)}]
    set areas {}
    for {set n 0} {$n < $count} {incr n} {
        lappend areas [list ${name}_$n [expr {$x0 + $n * $width}] $y0 [expr {$x0 + ($n + 1) * $width}] $y1]
    }
    return $areas
}

# GROUP SITES
# Each area {name x0 y0 x1 y1} in um that holds at least MIN_AREA um2 of
# placed cells gets one group. Its window lies on the rows, clear of every
# keep-out, in the middle half of the area, or in the whole area where its
# middle half has none. Of those windows, the half whose surroundings (the
# window and a window's width and height around it) carry the least wire
# demand are kept, and of these the one whose surroundings are least filled;
# of equally filled windows, the one nearest the area's centre. An area may give its own range of y
# {name x0 y0 x1 y1 y_min y_max} in place of its middle half. An area between
# memories may have no clear window, and its cells then rely on the groups
# around it. Returns {name x y} for each group, x and y its window's lower
# left corner. With STRICT, an area without a group, or whose group leaves
# the middle half or given range, stops the build.
proc spare_sites {areas min_area keepouts {strict 0}} {
    global spares kit
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set width $spares(group_width)
    set height [expr {$spares(group_rows) * $kit(row_height)}]
    # Windows stand on a grid of a quarter window, on the rows.
    set step_x [expr {$width / 4.0}]
    set step_y $kit(row_height)
    set fine [placed_area_map $core_x $core_y $step_x $step_y]
    set demand [wire_demand_map $core_x $core_y $width $height]
    set sites {}
    foreach area $areas {
        lassign $area name x0 y0 x1 y1 window_y0 window_y1
        set total 0.0
        dict for {key cell_area} $fine {
            lassign $key i j
            set x [expr {$core_x + ($i + 0.5) * $step_x}]
            set y [expr {$core_y + ($j + 0.5) * $step_y}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set total [expr {$total + $cell_area}]
            }
        }
        if {$total < $min_area} {
            if {$strict} {
                error [format "Spares: area %s holds %.1f um2 of cells and gets no group" $name $total]
            }
            puts [format "Spares: area %s holds %.1f um2 of cells, no group" $name $total]
            continue
        }
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set best {}
        foreach part {4.0 1e9} {
            if {$best ne ""} break
            if {$part > 4.0 && $strict} {
                error "Spares: area $name has no clear window in its middle half"
            }
            set candidates {}
            set i0 [expr {int(ceil(($x0 + ($x1 - $x0) / $part - $core_x) / $step_x))}]
            set i1 [expr {int(floor(($x1 - ($x1 - $x0) / $part - $width - $core_x) / $step_x))}]
            set j0 [expr {int(ceil(($y0 + ($y1 - $y0) / $part - $core_y) / $step_y))}]
            set j1 [expr {int(floor(($y1 - ($y1 - $y0) / $part - $height - $core_y) / $step_y))}]
            if {$window_y0 ne "" && $part < 1e9} {
                set j0 [expr {int(ceil(($window_y0 - $core_y) / $step_y))}]
                set j1 [expr {int(floor(($window_y1 - $height - $core_y) / $step_y))}]
            }
            for {set i $i0} {$i <= $i1} {incr i} {
                for {set j $j0} {$j <= $j1} {incr j} {
                    set wx [expr {$core_x + $i * $step_x}]
                    set wy [expr {$core_y + $j * $step_y}]
                    set window [list $wx $wy [expr {$wx + $width}] [expr {$wy + $height}]]
                    if {$wx < $core_x || $wy < $core_y || $wx + $width > $core_x1 || $wy + $height > $core_y1} continue
                    set clear 1
                    foreach box $keepouts {
                        if {[boxes_overlap $window $box]} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    set filled 0.0
                    for {set di -4} {$di < 8} {incr di} {
                        for {set dj -$spares(group_rows)} {$dj < 2 * $spares(group_rows)} {incr dj} {
                            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                            if {[dict exists $fine $key]} {
                                set filled [expr {$filled + [dict get $fine $key]}]
                            }
                        }
                    }
                    set wires 0.0
                    for {set di -1} {$di <= 1} {incr di} {
                        for {set dj -1} {$dj <= 1} {incr dj} {
                            set key [list [expr {$i / 4 + $di}] [expr {($j - $j % $spares(group_rows)) / $spares(group_rows) + $dj}]]
                            if {[dict exists $demand $key]} {
                                set wires [expr {$wires + [dict get $demand $key]}]
                            }
                        }
                    }
                    set distance [expr {abs($wx + $width / 2.0 - $centre_x) + abs($wy + $height / 2.0 - $centre_y)}]
                    # Fill is compared to a hundredth of a square micron.
                    lappend candidates [list $wires [expr {round($filled * 100)}] $distance $wx $wy]
                }
            }
            if {[llength $candidates]} {
                set by_wires [lsort -real -index 0 $candidates]
                set calm [lrange $by_wires 0 [expr {([llength $by_wires] - 1) / 2}]]
                set best [lindex [lsort -integer -index 1 [lsort -real -index 2 $calm]] 0]
                set best [lrange $best 1 end]
            }
        }
        if {$best eq ""} {
            if {$strict} {
                error "Spares: area $name has no clear window"
            }
            puts [format "Spares: area %s holds %.1f um2 of cells but no clear window, no group" $name $total]
            continue
        }
        lappend sites [list $name [lindex $best 2] [lindex $best 3]]
    }
    return $sites
}

# GROUPS
# Creates one group of MIX at each site, its cells side by side along the
# rows of its window, and ties the gates' inputs and the flops' data. The
# flops take CLOCK_NET and the net of port SCAN_ENABLE.
proc insert_spare_groups {sites mix clock_net scan_enable} {
    global spares kit
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [expr {round($kit(site_width) * $dbu)}]
    set row_height [expr {round($kit(row_height) * $dbu)}]
    set core [$block getCoreArea]
    lassign $spares(tie) tie_cell tie_pin
    lassign $kit(scan_pins) enable_pin scan_input_pin
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    set area 0.0
    foreach site $sites {
        lassign $site name x y
        set group spare_$name
        set x0 [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row_height) * $row_height}]
        set limit [expr {$x0 + round($spares(group_width) * $dbu)}]
        set cx $x0
        set row 0
        set cells {}
        for {set n 0} {$n < $spares(ties)} {incr n} {
            lappend cells [list ${group}_tie_$n $tie_cell]
        }
        foreach {cell number} $mix {
            for {set n 0} {$n < $number} {incr n} {
                lappend cells [list ${group}_${cell}_$n $cell]
            }
        }
        set ties {}
        set inputs {}
        set created {}
        foreach entry $cells {
            lassign $entry inst_name cell
            set master [$db findMaster $cell$spares(flavor)]
            if {$master eq "NULL"} {
                error "Spares: no cell $cell$spares(flavor)"
            }
            if {$cx + [$master getWidth] > $limit && $row < $spares(group_rows) - 1} {
                incr row
                set cx $x0
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
            $inst setLocation $cx [expr {$y0 + $row * $row_height}]
            $inst setPlacementStatus PLACED
            lappend created $inst
            set cx [expr {$cx + [$master getWidth]}]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr count
            if {$cell eq $tie_cell} {
                set net [odb::dbNet_create $block ${inst_name}_lo]
                [$inst findITerm $tie_pin] connect $net
                lappend ties $net
                continue
            }
            if {[$master findMTerm $scan_input_pin] ne "NULL"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm $enable_pin] connect $enable_net
                lappend inputs [$inst findITerm D]
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
        # Inputs alternate between the group's tie cells.
        set index 0
        foreach iterm $inputs {
            $iterm connect [lindex $ties [expr {$index % [llength $ties]}]]
            incr index
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        foreach inst $created {
            if {![is_spare_flop $inst]} {
                $inst setDoNotTouch 1
            }
        }
    }
    global_connect
    puts [format "Spares: %d groups, %d cells, %.1f um2" [llength $sites] $count $area]
}

# ROOM
# Groups whose cells lie wholly below Y_MAX um get placement blockages of
# HALO_X um beside them and HALO_Y um above and below, so that the repairs'
# buffers stay off their edges and leave wiring room over them.
proc hold_spare_room {y_max halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\w+?_tie_0$} [$inst getName]]} continue
        set group [string range [$inst getName] 0 end-6]
        set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
        foreach member [$block getInsts] {
            if {![string match ${group}_* [$member getName]]} continue
            set box [$member getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$y1 > round($y_max * $dbu)} continue
        set hx [expr {round($halo_x * $dbu)}]
        set hy [expr {round($halo_y * $dbu)}]
        foreach box [list \
            [list [expr {$x0 - $hx}] [expr {$y0 - $hy}] $x0 [expr {$y1 + $hy}]] \
            [list $x1 [expr {$y0 - $hy}] [expr {$x1 + $hx}] [expr {$y1 + $hy}]] \
            [list $x0 [expr {$y0 - $hy}] $x1 $y0] \
            [list $x0 $y1 $x1 [expr {$y1 + $hy}]]] {
            lassign $box bx0 by0 bx1 by1
            set bx0 [expr {max($bx0, [$core xMin])}]
            set by0 [expr {max($by0, [$core yMin])}]
            set bx1 [expr {min($bx1, [$core xMax])}]
            set by1 [expr {min($by1, [$core yMax])}]
            foreach piece [clear_of_fixed [list $bx0 $by0 $bx1 $by1] $fixed] {
                odb::dbBlockage_create $block {*}$piece
            }
        }
        lappend boxes $group
    }
    puts "Spares: room held around [llength $boxes] groups: [join $boxes { }]"
}

# Parts of a box in database units, cut in x around the fixed cells (taps,
# other groups) that stand in it.
proc clear_of_fixed {box fixed} {
    set pieces [list $box]
    foreach cell $fixed {
        lassign $cell cx0 cy0 cx1 cy1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
                lappend kept $piece
                continue
            }
            if {$cx0 > $x0} {
                lappend kept [list $x0 $y0 $cx0 $y1]
            }
            if {$cx1 < $x1} {
                lappend kept [list $cx1 $y0 $x1 $y1]
            }
        }
        set pieces $kept
    }
    lmap piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set piece
    }
}

# Once legalized, the groups are held where they stand: later stages place
# cells again and move tie cells towards their loads, which drew groups by up
# to 22 um from their sites and left parts of the tile out of reach.
proc hold_spare_groups {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        $inst setPlacementStatus FIRM
        incr held
    }
    puts "Spares: $held cells held in place"
}

# REACH
# Every placed logic cell must lie within LIMIT um of a group's centre, in x
# plus y from centre to centre, or the build stops.
proc check_spare_reach {limit} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\w+?)_tie_0$} [$inst getName]]} continue
        lappend groups [string range [$inst getName] 0 end-6]
    }
    set centres {}
    foreach group $groups {
        set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
        foreach inst [$block getInsts] {
            if {![string match ${group}_* [$inst getName]]} continue
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend centres [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
    set farthest 0.0
    set far_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [is_spare $inst] || [$master isFiller]} continue
        if {[string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell [$inst getName]
        }
    }
    puts [format "Spares: %d groups, farthest logic cell %.1f um from a group (%s), limit %.0f um" \
        [llength $centres] $farthest $far_cell $limit]
    if {$farthest > $limit} {
        error [format "Spares: %s is %.1f um from the nearest group, over %.0f um" $far_cell $farthest $limit]
    }
}

