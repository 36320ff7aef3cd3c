source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/tile/settings.tcl

read_db $build/place.odb
read_sdc $tile(sdc)

# CLOCK TREE
# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 and M5 at about 19.
set_wire_rc -clock -layer $tile(clock_wire_layer)
build_clock_tree $tile(clock_buffers) $tile(clock_root) $tile(clock_sink_slew) $tile(clock_skew)

# Port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $tile(sdc)
estimate_parasitics -placement

# REPAIR
# Setup at SS, hold at SS and FF. Hold buffers on the input ports come out of
# their setup slack, so hold repair keeps the setup margin too.
repair_design
repair_timing -setup -setup_margin $tile(setup_margin)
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
