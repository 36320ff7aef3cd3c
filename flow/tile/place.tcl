source flow/common/read.tcl
source flow/common/block.tcl
source flow/common/scan.tcl
source flow/common/flavors.tcl
source flow/common/spares.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/floorplan.odb
read_sdc $tile(sdc)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $tile(density)

# SPARE CELLS
# Two groups in each lane and two in the control group, each in the least
# filled spot of the middle half of its part of the strip.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set spare_areas {}
for {set lane 0} {$lane < $lanes(count)} {incr lane} {
    lappend spare_areas {*}[spare_areas_along lane$lane [lane_span $block(width) $lane] $tile(spare_groups_per_lane) $core_y0 $core_y1]
}
lappend spare_areas {*}[spare_areas_along control [control_span $block(width)] $tile(spare_groups_per_lane) $core_y0 $core_y1]

# The near-critical paths of the accumulate loop keep the groups off their
# cells, since a group among them stretches the loop's wires.
estimate_parasitics -placement
set loop_keepouts [path_keepouts [get_pins u_accumulator.g_row*.row_value*/D] $tile(loop_keepout_window) \
    $tile(loop_keepout_paths) $tile(loop_keepout_margin)]
set sites [spare_sites $spare_areas 0 [concat [spare_keepouts 0] $loop_keepouts] 1]
insert_spare_groups $sites $tile(spare_mix) [[$block_db findBTerm clk] getNet] scan_en

# SCAN CHAINS
# Stitched by location once cells have their rough places, spare flops
# included. The chains start and end at the scan pins in the middle of the
# south edge.
stitch_scan_chains scan_in scan_out $tile(scan_bits) $tile(scan_max_length) $tile(scan_stripe) \
    [expr {$block(width) / 2}]

# REPAIR
# Every switching port gets a buffer of its own, and scan_en, reset and the
# broadcast nets get buffer trees.
estimate_parasitics -placement
keep_port_buffers
buffer_ports

# The spare flops' scan enables moved to the port's buffer with every other
# load, and only then are the flops kept from repair.
keep_spare_flops 1
set_max_fanout $tile(max_fanout) [current_design]
repair_design

# THRESHOLD FLAVORS
# Cells on the least slack take SLVT before any is sized, since the flavors
# share footprints, and setup repair takes SLVT freely. Cells with the most
# slack then go back to LVT until SLVT is within its share, and a second
# repair keeps every flavor.
fill_flavor_share $tile(fast_flavor) $tile(fast_share) $tile(fast_window) $tile(fast_step)
repair_timing -setup
limit_flavor_share $tile(fast_flavor) $tile(main_flavor) $tile(fast_share) {150 100 60 40 25 10}
set_opt_config -keep_sizing_vt 1
repair_timing -setup -skip_vt_swap

# LEGALIZATION
detailed_placement
check_placement -verbose
hold_spare_groups
check_spare_reach $tile(spare_reach)

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl
write_stage_reports $build place

# CONGESTION
# A global route of a copy tells whether and where the placement crowds.
predict_congestion $build/place_congestion.rpt

write_db $build/place.odb
write_def $build/place.def
