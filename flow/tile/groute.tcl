source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $tile(sdc)

# GLOBAL ROUTE
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)
set_global_routing_layer_adjustment $tile(signal_layers) $tile(route_adjustment)
global_route -congestion_report_file $build/groute_congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
# The constraints are read again, so that the port budgets' reference
# register is picked on the routed wires.
read_sdc $tile(sdc)
repair_design
repair_setup $tile(setup_margin) $tile(groute_repair_cells)
repair_timing -hold -hold_margin $tile(hold_margin) -setup_margin $tile(setup_margin)
limit_flavor_share $tile(fast_flavor) $tile(main_flavor) $tile(final_fast_share) {150 100 60 40 25 10}

# Moved and new cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
write_stage_reports $build groute
write_clock_reports $build groute

write_db $build/groute.odb

# JUDGEMENT
# global_route stops on overflow. The detailed route follows only where
# setup is nearly met, since it and the ECO close a few picoseconds at most.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $tile(groute_least_slack)} {
    error [format "Global route: setup misses by %.1f ps" [expr {-$setup_slack}]]
}
