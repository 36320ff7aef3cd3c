source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $top(sdc)

# GLOBAL ROUTE
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
set_global_routing_layer_adjustment $top(signal_layers) $top(route_adjustment)
global_route -congestion_report_file $build/groute_congestion.rpt

# REPAIR ON ROUTED WIRES
# No design repair here: on global routes it buffers every net that runs over
# the tiles for sharper edges, some 5,000 buffers, and took setup from -68 to
# -353 ps. Hold goes first, since the memories' inputs lose hold on the
# routed wires and setup repair that ignores them is taken back.
estimate_parasitics -global_routing
# The constraints are read again, so that the port budgets' reference
# register is picked on the routed wires.
read_sdc $top(sdc)
set_opt_config -keep_sizing_vt 0
repair_timing -hold -hold_margin $top(hold_margin) -setup_margin $top(setup_margin)
repair_timing -setup -setup_margin $top(setup_margin)
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}

# Moved and new cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

# Repairs since placement moved cells, so the groups' reach is measured
# again.
check_spare_reach $top(spare_reach)

# REPORTS
estimate_parasitics -global_routing
write_stage_reports $build groute
write_clock_reports $build groute

write_db $build/groute.odb
write_def $build/groute.def

# JUDGEMENT
# global_route stops on overflow. The detailed route follows only where
# setup is nearly met, since it and the ECO close a few picoseconds at most.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $top(groute_least_slack)} {
    error [format "Global route: setup misses by %.1f ps" [expr {-$setup_slack}]]
}
