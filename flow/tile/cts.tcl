source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/spares.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/place.odb
read_sdc $tile(sdc)
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK TREE
# Four stages from the clock pin: the root beside the pin, a trunk buffer for
# each half of the strip, taps over groups of leaves, and the leaf drivers.
# Leaves are clusters by lane and clock domain, and a gated cluster is
# driven by its own copy of the domain's clock gate.
set clock_port [$block_db findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block_db getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set regions {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    lappend regions [lane_span $block(width) $lane]
}
lappend regions [control_span $block(width)]
keep_spare_flops 0
set leaves [build_leaves $clock_net $regions $tile(clock_leaf_size) $tile(clock_leaf_buffer) $tile(clock_leaf_gate)]

set root [new_buffer $tile(clock_root) clock_root $clock_net $pin_x [$core yMin]]
set root_net [[$root findITerm Y] getNet]
set rule_nets [list $root_net]
foreach side {west east} {
    set half {}
    foreach leaf $leaves {
        set x [lindex [$leaf getLocation] 0]
        if {($side eq "west") == ($x < $pin_x)} {
            lappend half $leaf
        }
    }
    set trunk [new_buffer $tile(clock_trunk_buffer) clock_trunk_$side $root_net 0 $middle_y]
    set trunk_net [[$trunk findITerm Y] getNet]
    set taps [build_taps $half $tile(clock_tap_fanout) $tile(clock_tap_buffer) clock_tap_$side $trunk_net $middle_y]

    # The trunk buffer stands part of the way from the root to the centre of
    # its taps, which shortens the root's wire more than it lengthens the
    # trunk's.
    lassign [pins_centre [lmap tap $taps {$tap findITerm A}]] centre_x
    place_cell $trunk [expr {round($pin_x + $tile(clock_trunk_reach) * ($centre_x - $pin_x))}] $middle_y
    lappend rule_nets $trunk_net {*}[lmap tap $taps {[$tap findITerm Y] getNet}]
    puts "Clock tree: $side trunk drives [llength $taps] taps over [llength $half] leaves"
}

# The root, trunk and tap buffers stand under a power strap each.
set straps [strap_centres VDD $tile(pin_layer)]
foreach inst [$block_db getInsts] {
    if {[regexp {^clock_(root|trunk|tap)} [$inst getName]]} {
        centre_under_strap $inst $straps
    }
}

# Root, trunk and tap nets keep to M4 and M5, and twice the spacing.
create_ndr -name clock_trunk -spacing $tile(clock_rule)
foreach net $rule_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
route_on_layers $tile(clock_layers) $rule_nets
detailed_placement

# SCAN CHAINS BY CLOCK BRANCH
restitch_scan_chains scan_in scan_out $tile(scan_bits) [expr {$pin_x / double($dbu)}]
keep_spare_flops 1

# Port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $tile(sdc)
set_wire_rc -clock -layer $tile(clock_wire_layer)
estimate_parasitics -placement
write_clock_reports $build tree

# REPAIR
# Setup at SS, hold at SS and FF. Hold buffers on the input ports come out of
# their setup slack, so hold repair keeps the setup margin too. Cells on the
# least slack take SLVT first, which costs no area.
repair_design
fill_flavor_share $tile(fast_flavor) $tile(final_fast_share) $tile(fast_window) $tile(fast_step)
repair_setup $tile(setup_margin) $tile(cts_repair_cells)
repair_timing -hold -hold_margin $tile(hold_margin) -setup_margin $tile(setup_margin)
limit_flavor_share $tile(fast_flavor) $tile(main_flavor) $tile(final_fast_share) {150 100 60 40 25 10}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage_reports $build cts
write_clock_reports $build cts

write_db $build/cts.odb
write_def $build/cts.def
