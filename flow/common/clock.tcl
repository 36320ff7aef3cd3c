# Clock distribution built by script: leaf clusters with their own drivers,
# taps over groups of leaves, and a trunk from the clock pin.

# SINKS
# The register clock pins that a net drives, through nothing but wires.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc clock_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

proc iterm_x {iterm} {
    lindex [$iterm getAvgXY] 1
}

proc iterm_y {iterm} {
    lindex [$iterm getAvgXY] 2
}

# Centre of a list of pins, in database units.
proc pins_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Cuts pins sorted by x into groups of at most size, of near-equal counts.
proc cut_by_x {iterms size} {
    set sorted [lsort -real -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} $iterms]
    set count [llength $sorted]
    if {$count == 0} {
        return {}
    }
    set groups [expr {int(ceil(double($count) / $size))}]
    set result {}
    set first 0
    for {set group 1} {$group <= $groups} {incr group} {
        set last [expr {$group * $count / $groups - 1}]
        lappend result [lrange $sorted $first $last]
        set first [expr {$last + 1}]
    }
    return $result
}

# SUPPLY STRAPS
# Centres in x of a supply net's upright straps on a layer. A clock buffer
# centred under a strap draws its current over the shortest rail.
proc strap_centres {net_name layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDX] >= [$box getDY]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $centres]} {
        error "Clock tree: no $net_name straps on $layer"
    }
    lsort -integer -unique $centres
}

proc centre_under_strap {inst centres} {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set centre [expr {$x + $width / 2}]
    set best [lindex $centres 0]
    foreach strap $centres {
        if {abs($strap - $centre) < abs($best - $centre)} {
            set best $strap
        }
    }
    $inst setLocation [expr {$best - $width / 2}] $y
}

# Upright straps of a supply net on a layer, each as {x y_min y_max} in
# database units, since straps stop at the memories' halos.
proc strap_spans {net_name layer} {
    set spans {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDX] >= [$box getDY]} continue
            lappend spans [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    if {![llength $spans]} {
        error "Clock tree: no $net_name straps on $layer"
    }
    return $spans
}

# Centres each clock cell under the nearest strap that spans its row, where
# the cell then stays clear of the keep-out boxes {x0 y0 x1 y1} (database
# units) and of the clock cells already centred under that strap in its own
# and the two neighbouring rows, which share its rails. A cell with no such
# strap within REACH stays where it is. Returns the number centred.
proc centre_clock_cells {insts spans keepouts row_height reach} {
    set taken {}
    set centred 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set top [expr {$y + [[$inst getMaster] getHeight]}]
        set row [expr {int(round(double($y) / $row_height))}]
        set centre [expr {$x + $width / 2}]
        set best ""
        foreach span $spans {
            lassign $span strap y0 y1
            if {$y0 > $y || $y1 < $top} continue
            if {abs($strap - $centre) > $reach} continue
            if {$best ne "" && abs($strap - $centre) >= abs($best - $centre)} continue
            set x0 [expr {$strap - $width / 2}]
            set x1 [expr {$x0 + $width}]
            set clear 1
            foreach box $keepouts {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $top} {
                    set clear 0
                    break
                }
            }
            foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {[dict exists $taken [list $strap $neighbour]]} {
                    set clear 0
                }
            }
            if {$clear} {
                set best $strap
            }
        }
        if {$best eq ""} continue
        $inst setLocation [expr {$best - $width / 2}] $y
        dict set taken [list $best $row] 1
        incr centred
    }
    return $centred
}

# CELLS AND NETS
proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name input_net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y
    [$inst findITerm A] connect $input_net
    set output [new_clock_net ${name}_clk]
    [$inst findITerm Y] connect $output
    return $inst
}

# A copy of a clock gate, on the same enable and test enable.
proc copy_gate {gate master name input_net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y
    foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$inst findITerm CLK] connect $input_net
    set output [new_clock_net ${name}_clk]
    [$inst findITerm GCLK] connect $output
    return $inst
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Driver of a net's leaves: the output pin of the instance.
proc driver_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "Clock tree: [$inst getName] has no clock input"
}

proc driver_output {inst} {
    foreach pin {Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "Clock tree: [$inst getName] has no clock output"
}

# LEAVES
# Each domain (the clock pin's own registers, or one gate's) is cut into
# clusters by region and then by x. A region is a span of x, or a box. A cluster's driver stands at its centre:
# a leaf buffer on the clock net, or a copy of the domain's gate, which then
# replaces the gate. Returns the drivers.
proc build_leaves {clock_net regions leaf_size leaf_buffer leaf_gate} {
    global dbu
    set domains [list [list {} $clock_net]]
    foreach gate [clock_gates $clock_net] {
        lappend domains [list $gate [[$gate findITerm GCLK] getNet]]
    }
    set leaves {}
    foreach domain $domains {
        lassign $domain gate net
        set by_region {}
        foreach sink [clock_sinks $net] {
            set x [expr {[iterm_x $sink] / double($dbu)}]
            set y [expr {[iterm_y $sink] / double($dbu)}]
            set region 0
            foreach box $regions {
                lassign $box x0 x1 y0 y1
                if {$x >= $x0 && $x < $x1 && ($y0 eq "" || ($y >= $y0 && $y < $y1))} break
                incr region
            }
            dict lappend by_region $region $sink
        }
        foreach region [lsort -integer [dict keys $by_region]] {
            foreach cluster [cut_by_x [dict get $by_region $region] $leaf_size] {
                lassign [pins_centre $cluster] x y
                set index [llength $leaves]
                if {$gate eq ""} {
                    set inst [new_buffer $leaf_buffer clock_leaf_$index $clock_net $x $y]
                    move_pins $cluster [[$inst findITerm Y] getNet]
                } else {
                    set inst [copy_gate $gate $leaf_gate "[$gate getName]_leaf_$index" $clock_net $x $y]
                    move_pins $cluster [[$inst findITerm GCLK] getNet]
                }
                lappend leaves $inst
            }
        }
        if {$gate ne ""} {
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
        }
    }
    return $leaves
}

# ENABLE TREES
# The copies of a gate whose enable comes from an input pin take it over a
# tree of their own: taps in order of x, each over at most fanout enables,
# and a root at the taps' centre on the enable's net. The tree is kept as
# built. Returns the tree's nets.
proc build_enable_tree {gate_name fanout tap_master root_master} {
    set block [ord::get_db_block]
    set enables {}
    foreach inst [$block getInsts] {
        if {[string match "${gate_name}_leaf_*" [$inst getName]]} {
            lappend enables [$inst findITerm ENA]
        }
    }
    if {![llength $enables]} {
        error "Enable tree: no copies of $gate_name"
    }
    set source [[lindex $enables 0] getNet]
    set root_net [odb::dbNet_create $block ${gate_name}_enable]
    set nets [list $root_net]
    set taps {}
    foreach group [cut_by_x $enables $fanout] {
        lassign [pins_centre $group] x y
        set name ${gate_name}_enable_tap_[llength $taps]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] $name]
        place_cell $tap $x $y
        [$tap findITerm A] connect $root_net
        set net [odb::dbNet_create $block ${gate_name}_enable_[llength $taps]]
        [$tap findITerm Y] connect $net
        move_pins $group $net
        lappend taps [$tap findITerm A]
        lappend nets $net
    }
    lassign [pins_centre $taps] x y
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] ${gate_name}_enable_root]
    place_cell $root $x $y
    [$root findITerm A] connect $source
    [$root findITerm Y] connect $root_net
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
    }
    puts "Enable tree: [llength $enables] copies of $gate_name under [llength $taps] taps"
    return $nets
}

# TAPS
# Leaf drivers in order of x, in groups of at most fanout, each under a tap
# buffer on the group's centre line. Returns the taps.
proc build_taps {leaves fanout master prefix input_net y} {
    set taps {}
    set inputs [lmap leaf $leaves {driver_input $leaf}]
    foreach group [cut_by_x $inputs $fanout] {
        lassign [pins_centre $group] x
        set tap [new_buffer $master ${prefix}_[llength $taps] $input_net $x $y]
        move_pins $group [[$tap findITerm Y] getNet]
        lappend taps $tap
    }
    return $taps
}

# ARRIVALS
# Latest (slow corner) or earliest (fast corner) rising clock at a pin.
proc clock_arrival {iterm side} {
    set pin [sta::db_to_sta_pin $iterm]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        error "Clock tree: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Mean rising clock at the registers, late and early, on wires estimated
# from placement or a global route, or as extracted.
proc register_means {{model placement}} {
    if {$model eq "global_routing"} {
        global_route
    }
    if {$model ne "extracted"} {
        estimate_parasitics -$model
    }
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
        lappend late [clock_arrival $iterm max]
        lappend early [clock_arrival $iterm min]
    }
    list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

# Midway between the tile view's early and late clock tree paths at a 20 ps
# edge, taken late.
proc tile_clock_insertion {lib_file} {
    set text [read [open $lib_file]]
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind;" $text]
        set first [string first "values(\"" $text $start]
        set last [string first "\"" $text [expr {$first + 8}]]
        if {$start < 0 || $first < 0 || $last < 0} {
            error "Clock tree: no $kind in $lib_file"
        }
        lappend paths [lindex [split [string range $text [expr {$first + 8}] [expr {$last - 1}]] ,] 3]
    }
    expr {[tcl::mathop::+ {*}$paths] / 2.0}
}
