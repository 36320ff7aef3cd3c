source flow/common/read.tcl
source flow/common/reports.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $top(sdc)

# DETAILED ROUTE
# The global routes of the last stage are the guides.
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antennas.rpt

# The database is written before extraction, which drops the router's
# patches.
write_db $build/route.odb
write_def $build/route.def

# REPORTS
# The kit has one set of extraction rules, for every corner.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
write_stage_reports $build route
write_clock_reports $build route
