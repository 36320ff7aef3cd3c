source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/common/block.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/spares.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/place.odb
read_sdc $top(sdc)
set block_db [ord::get_db_block]

# MEMORY CLOCK PINS
# The net that a clock net is buffered or gated from, through buffers and
# clock gates alone.
proc clock_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $net
}

# Every memory clock pin has a gate of its own. The gate is sized for the
# macro's pin and set beside it, outside the halo, and its clock pin is
# taken off the tree, so that the memory's branch ends at the gate.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $top(memory_gate_cell)]
set memory_clocks {}
set memory_gates {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $top(memory_cells)} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $top(memory_clock_pins) || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        set gate [$driver getInst]
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "Clock tree: the gate of [$inst getName]/[[$iterm getMTerm] getName] drives other pins"
        }
        set source [[clock_source [$iterm getNet]] getName]
        $gate swapMaster $gate_master
        lassign [$iterm getAvgXY] found x y
        set gap [expr {round(($top(macro_halo) + $top(memory_gate_gap)) * $dbu)}]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
            set gate_x [expr {[$box xMin] - $gap - [$gate_master getWidth]}]
        } else {
            set gate_x [expr {[$box xMax] + $gap}]
        }
        place_cell $gate $gate_x [expr {$y - [$gate_master getHeight] / 2}]
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        lappend memory_clocks $iterm $gate_clock $source
        lappend memory_gates $gate
    }
}
puts "Clock tree: [expr {[llength $memory_clocks] / 3}] memory clock gates taken off"

# TILE CLOCK PINS
# The tiles' clock pins hang on one gate, which becomes the spine of their
# branches below, or each on a gate of its own, which becomes its riser. The
# pins and the gates' clock pins are taken off the tree.
set tile_clocks {}
set tile_gates {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $top(tile_master)} continue
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "Clock tree: [$inst getName]/clk is not behind a clock gate"
    }
    dict set tile_gates $iterm [$driver getInst]
    lappend tile_clocks $iterm
    $iterm disconnect
}
set gates [lsort -unique [dict values $tile_gates]]
if {$top(tile_gate_risers) && [llength $gates] != [llength $tile_clocks]} {
    error "Clock tree: the tiles' clock pins share [llength $gates] gates, not one each"
} elseif {!$top(tile_gate_risers) && [llength $gates] != 1} {
    error "Clock tree: the tiles' clock pins hang on more than one gate"
}
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $top(tile_gate_cell)]
    [$gate findITerm CLK] disconnect
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
set tile_gate [lindex $gates 0]

# REGISTERS' TREE
# Every gate's registers are spread over the width of the south region, so
# the leaves are clusters by lane span, by band of height and by clock
# domain, each gated cluster on its own copy of its gate. The tree builder
# then builds the levels above the leaf drivers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block_db findBTerm clk] getNet]
set south_height 1e12
foreach iterm $tile_clocks {
    set south_height [expr {min($south_height, [[[$iterm getInst] getBBox] yMin] / double($dbu))}]
}
set spans {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    lappend spans [lane_span $block(width) $lane]
}
lappend spans [control_span $block(width)]
set regions {}
for {set band 0} {$band < $top(clock_leaf_bands)} {incr band} {
    set y0 [expr {$band * $south_height / $top(clock_leaf_bands)}]
    set y1 [expr {$band == $top(clock_leaf_bands) - 1 ? 1e9 : ($band + 1) * $south_height / $top(clock_leaf_bands)}]
    foreach span $spans {
        lappend regions [list {*}$span $y0 $y1]
    }
}
keep_spare_flops 0
set leaves [build_leaves $clock_net $regions $top(clock_leaf_size) $top(clock_leaf_buffer) $top(clock_leaf_gate)]
puts "Clock tree: [llength $leaves] leaf drivers"

# ENABLE TREES
# A gate whose enable comes from an input pin has its copies over the whole
# width, and the enable arrives late in the cycle. Its own tree of buffers,
# on the upper layers, reaches every copy in two stages.
set enable_nets {}
foreach gate $top(input_gates) {
    lappend enable_nets {*}[build_enable_tree $gate $top(enable_fanout) $top(enable_tap) $top(enable_root)]
}
route_on_layers $top(enable_layers) $enable_nets
detailed_placement

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M7 at about 12 to 19.
set_wire_rc -clock -layer $top(clock_wire_layer)
build_clock_tree $top(clock_buffers) $top(clock_root) $top(clock_sink_slew) $top(clock_skew) [$clock_net getName]


# TILE BRANCHES AND REGISTER DELAY
# A tile clocks its registers its own insertion after its clock pin, and the
# top's registers must be clocked with them. Each tile pin is driven from
# the clock pin by a branch of buffers at the north edge of the south
# region, and each branch is lengthened until its tile is reached as late as
# the farthest one. The top's registers then wait for the tiles behind delay
# buffers ahead of the tree's root, so that their mean at SS lies the tiles'
# insertion after the tile pins.
set_propagated_clock [all_clocks]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set tile_insertion [expr {$top(late_derate) * [tile_clock_insertion [lindex $macro_libs(slow) 0]]}]
puts [format "Clock tree: a tile clocks its registers %.1f ps after its pin at SS" $tile_insertion]

# Rebuilds a chain of count buffers from source_net to the given pins.
proc rebuild_chain {name chain source_net pins count x y} {
    global top
    foreach inst $chain {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set net $source_net
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [new_buffer $top(clock_delay_buffer) ${name}_$index $net $x $y]
        set net [[$inst findITerm Y] getNet]
        lappend chain $inst
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return $chain
}

set clock_port [$block_db findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set south_top 1e12
foreach iterm $tile_clocks {
    set south_top [expr {min($south_top, [[[$iterm getInst] getBBox] yMin])}]
}
set branch_y [expr {round($south_top - $top(tile_branch_gap) * $dbu)}]
set root_pins [lsearch -all -inline -not -exact [$port_net getITerms] NULL]

# Branches: a spine buffer at the clock pin drives the wire up to the tile
# gate, which stands below the risers' row in the middle and drives them.
# For each tile, its delay buffers and a riser buffer drive the wire up to
# the tile pin. The registers' delay starts at the spine buffer. With the
# gate at the pin instead, its output had the whole spine wire to drive,
# and the tile pins came about 25 ps later than behind a spine buffer.
set tile_clocks [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $tile_clocks]
set spine [new_buffer $top(tile_riser_buffer) clock_spine_0 $port_net $pin_x $pin_y]
set register_spine_net [[$spine findITerm Y] getNet]
if {$top(tile_gate_risers)} {
    set spine_net $register_spine_net
    set spine_nets [list $register_spine_net]
} else {
    place_cell $tile_gate $pin_x [expr {round($branch_y - $top(tile_gate_drop) * $dbu)}]
    [$tile_gate findITerm CLK] connect $register_spine_net
    set spine_net [[$tile_gate findITerm GCLK] getNet]
    set spine_nets [list $register_spine_net $spine_net]
}
set branches {}
set riser_nets {}
set index 0
foreach iterm $tile_clocks {
    set x [expr {round($pin_x + ($index - 3.5) * $top(tile_branch_pitch) * $dbu)}]
    if {$top(tile_gate_risers)} {
        set riser [dict get $tile_gates $iterm]
        place_cell $riser $x $branch_y
        [$riser findITerm CLK] connect $spine_net
    } else {
        set riser [new_buffer $top(tile_riser_buffer) clock_riser_$index $spine_net $x $branch_y]
    }
    set riser_net [[driver_output $riser] getNet]
    $iterm connect $riser_net
    lappend riser_nets $riser_net
    dict set branches $iterm [list $riser {} 0 $x $spine_net]
    incr index
}

if {$top(tile_gate_risers)} {
    puts "Clock tree: the tiles' $index gates stand in the risers' places"
}

route_on_layers $top(tile_branch_layers) [concat $spine_nets $riser_nets]

# Each riser stands under a power strap of its own, since eight BUFx24 side by
# side read more drop than the top may have.
set straps [strap_centres VDD M5]
dict for {iterm entry} $branches {
    centre_under_strap [lindex $entry 0] $straps
}

# Placement estimates price the long wires up to the tiles far too slow, so
# the branches and the registers' delay are judged on global routes.
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
set_global_routing_layer_adjustment $top(signal_layers) $top(route_adjustment)

proc tile_arrivals {} {
    global branches
    global_route
    estimate_parasitics -global_routing
    set arrivals {}
    dict for {iterm entry} $branches {
        dict set arrivals $iterm [clock_arrival $iterm max]
    }
    return $arrivals
}

for {set round 0} {$round < $top(clock_balance_rounds)} {incr round} {
    set arrivals [tile_arrivals]
    set goal [tcl::mathfunc::max {*}[dict values $arrivals]]
    set changed 0
    dict for {iterm entry} $branches {
        lassign $entry riser chain count x spine_net
        set short [expr {$goal - [dict get $arrivals $iterm]}]
        set more [expr {$count + int(floor($short / $top(clock_delay_step) + 0.5))}]
        if {$more == $count || $more < 0} continue
        set chain [rebuild_chain clock_tile_delay_[lsearch [dict keys $branches] $iterm] $chain $spine_net \
            [list [driver_input $riser]] $more $x [expr {$branch_y - round(2 * $top(tile_branch_gap) * $dbu)}]]
        dict set branches $iterm [list $riser $chain $more $x $spine_net]
        incr changed
    }
    if {!$changed} break
}
set arrivals [tile_arrivals]
set tile_pin_time [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
dict for {iterm entry} $branches {
    puts [format "Clock tree: %s/clk reached at %.1f ps at SS over %d delay buffers" \
        [[$iterm getInst] getName] [dict get $arrivals $iterm] [lindex $entry 2]]
}

# Delay ahead of the registers' tree.
set delay_chain {}
set delay_count 0
for {set round 0} {$round < $top(clock_balance_rounds)} {incr round} {
    lassign [register_means global_routing] late_mean early_mean
    set short [expr {$tile_pin_time + $tile_insertion - $late_mean}]
    set more [expr {$delay_count + int(floor($short / $top(clock_delay_step) + 0.5))}]
    if {$more == $delay_count || $more < 0} break
    set delay_chain [rebuild_chain clock_register_delay $delay_chain $register_spine_net $root_pins $more \
        [expr {round($pin_x + 2 * $dbu)}] $pin_y]
    set delay_count $more
}
lassign [register_means global_routing] late_mean early_mean
puts [format "Clock tree: %d delay buffers; registers' mean %.1f ps at SS, tiles' registers about %.1f ps" \
    $delay_count $late_mean [expr {$tile_pin_time + $tile_insertion}]]

# MEMORY TAPS
# The memories need 50 ps of hold on every input. Each memory clock pin gets
# a branch of its own, hung beside a buffer pin of the tree that the clock
# reaches early, so that the memory is clocked memory_clock_lead ahead of the
# registers' mean at SS. The tree sees one more buffer input there, and the
# branch's own buffers drive the wire to the memory. The memory reads gain
# the lead, and the register-to-memory paths lose it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

lassign [register_means] late_mean early_mean
puts [format "Clock tree: registers' mean arrival %.1f ps at SS, %.1f ps at FF" $late_mean $early_mean]

# Taps are the buffer pins of the tree by their clock, with their place and
# arrival.
set taps {}
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set source [[clock_source $net] getName]
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        if {[string match clock_* [[$iterm getInst] getName]]} continue
        dict lappend taps $source [list $net {*}[lrange [$iterm getAvgXY] 1 2] [clock_arrival $iterm max]]
    }
}

# The branch from a tap to its memory is a chain of buffers, the first
# beside the tap and one more for every memory_clock_segment of distance,
# so that its delay grows with the distance by about
# memory_clock_buffer_delay a segment. Each memory takes the tap whose
# estimate lands nearest the target, and in each round the error measured at
# the memory corrects that memory's estimates, until its lead at SS lies
# within memory_clock_tolerance of the target.
proc segments {distance} {
    global top
    expr {max(1, int(ceil($distance / $top(memory_clock_segment))))}
}

proc choose_tap {iterm source correction {tried {}}} {
    global taps top late_mean dbu
    if {![dict exists $taps $source]} {
        error "Clock tree: the tree has no buffer on $source for [[$iterm getInst] getName]"
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set goal [expr {$late_mean - $top(memory_clock_lead)}]
    set best ""
    foreach tap [dict get $taps $source] {
        if {[lrange $tap 0 2] in $tried} continue
        lassign $tap net tap_x tap_y time
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set estimate [expr {$time + [segments $distance] * $top(memory_clock_buffer_delay) + $correction}]
        set miss [expr {abs($estimate - $goal)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $estimate {*}$tap $distance]
        }
    }
    return [lrange $best 1 end]
}

# Builds the chain from a tap to a memory clock pin, after taking away the
# memory's earlier chain.
set chain_count 0
proc build_chain {iterm tap chain} {
    global block_db top dbu chain_count kit tap_of
    foreach inst $chain {
        set output [$inst findITerm Y]
        set net [$output getNet]
        foreach pin [$inst getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    $iterm disconnect

    lassign $tap estimate net tap_x tap_y time distance
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set count [segments $distance]
    # Chains that start at one tap stand two rows apart, so that their first
    # buffers share no rail.
    dict set tap_of $iterm $net
    set sharing 0
    dict for {other other_net} $tap_of {
        if {$other eq $iterm} break
        if {$other_net eq $net} {
            incr sharing
        }
    }
    set tap_y [expr {$tap_y + 2 * $sharing * round($kit(row_height) * $dbu)}]
    set master [[ord::get_db] findMaster $top(memory_clock_buffer)]
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        incr chain_count
        set inst [odb::dbInst_create $block_db $master memory_clock_buffer_$chain_count]
        $inst setLocation [expr {round($tap_x + $fraction * ($x - $tap_x) + $top(memory_clock_buffer_gap) * $dbu)}] \
            [expr {round($tap_y + $fraction * ($y - $tap_y))}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block_db memory_clock_$chain_count]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend chain $inst
    }
    $iterm connect $net
    return $chain
}

set memory_chains {}
set gate_clock_of {}
set tap_of {}
foreach {iterm gate_clock source} $memory_clocks {
    dict set gate_clock_of $iterm $gate_clock
    set tap [choose_tap $gate_clock $source 0]
    dict set memory_chains $iterm [list [build_chain $gate_clock $tap {}] $source $tap 0 {}]
}

# A memory that misses the target tries taps it has not tried, and ends on
# the one that came nearest.
for {set round 0} {$round <= $top(memory_clock_rounds)} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {iterm entry} $memory_chains {
        lassign $entry chain source tap correction tried
        set arrival [clock_arrival $iterm max]
        set miss [expr {abs($late_mean - $arrival - $top(memory_clock_lead))}]
        if {[dict exists $tried [lrange $tap 1 3]]} continue
        dict set tried [lrange $tap 1 3] [list $miss $tap]
        if {$miss <= $top(memory_clock_tolerance)} {
            dict set memory_chains $iterm [list $chain $source $tap $correction $tried]
            continue
        }
        if {$round == $top(memory_clock_rounds)} {
            set next [lindex [lsort -real -index 0 [dict values $tried]] 0 1]
        } else {
            set correction [expr {$correction + $arrival - [lindex $tap 0]}]
            set next [choose_tap [dict get $gate_clock_of $iterm] $source $correction [dict keys $tried]]
        }
        if {[lrange $next 1 3] ne [lrange $tap 1 3]} {
            set chain [build_chain [dict get $gate_clock_of $iterm] $next $chain]
            incr moved
        }
        dict set memory_chains $iterm [list $chain $source $next $correction $tried]
    }
    if {!$moved} break
}

estimate_parasitics -placement
dict for {iterm entry} $memory_chains {
    lassign $entry chain source tap correction tried
    lassign $tap estimate net tap_x tap_y time distance
    set late_lead [expr {$late_mean - [clock_arrival $iterm max]}]
    set early_lead [expr {$early_mean - [clock_arrival $iterm min]}]
    puts [format "Clock tree: %s/%s from %s, %.1f um away over %d buffers and its gate, %.1f ps ahead at SS and %.1f ps at FF" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $distance [llength $chain] \
        $late_lead $early_lead]
    if {$late_lead < $top(memory_clock_lead) - 2 * $top(memory_clock_tolerance)} {
        error "Clock tree: [[$iterm getInst] getName] is clocked only $late_lead ps ahead at SS"
    }
}

# CLOCK CELLS UNDER STRAPS
# Clock buffers and gate copies switch every cycle. In the narrow channels
# between memories, where only one pair of M5 straps stands, they set the
# block's worst drop, so each is centred under the nearest VDD strap that
# spans its row. The memories' own straps stand over the macros, and a cell
# centred there was legalized to the row's end at the macro's edge, the
# worst place for drop, so straps whose cell would reach a macro or its halo
# are passed over. Two clock cells never share a strap in neighbouring rows,
# which share a rail, and a cell moves at most a strap pitch, since a cell
# sent further drew its leaf's wires and its neighbours with it.
set spans [strap_spans VDD M5]
set keepouts {}
set halo [expr {round($top(macro_halo) * $dbu)}]
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set clock_cells {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$inst isFixed] || $inst in $memory_gates} continue
    lappend clock_cells $inst
}
set centred [centre_clock_cells $clock_cells $spans $keepouts [expr {round($kit(row_height) * $dbu)}] \
    [expr {round($top(clock_strap_reach) * $dbu)}]]
puts "Clock tree: $centred of [llength $clock_cells] clock cells centred under straps"
detailed_placement

# SCAN CHAINS BY CLOCK BRANCH
restitch_scan_chains scan_in scan_out $top(scan_bits) [expr {$block(width) / 2}]
keep_spare_flops 1

# Port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $top(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at SS, hold at SS and FF. Hold buffers come out of setup slack, so
# hold repair keeps the setup margin too. From here on setup repair may take
# SLVT again, and the share is limited after each repair.
set_opt_config -keep_sizing_vt 0
repair_design
repair_timing -setup -setup_margin $top(setup_margin)
repair_timing -hold -hold_margin $top(hold_margin) -setup_margin $top(setup_margin)
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage_reports $build cts
write_clock_reports $build cts

write_db $build/cts.odb
write_def $build/cts.def
