source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $tile(sdc)
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
# Port budgets count from the register nearest the mean clock arrival,
# which is picked as the constraints are read, so they are read again on
# the extracted wires.
read_sdc $tile(sdc)

# REPAIR
# With small margins only the ends that miss on the extracted wires, and
# those that meet hold too narrowly, are mended, so that few nets are routed
# again.
global_route -start_incremental
repair_design
fill_flavor_share $tile(fast_flavor) $tile(eco_fast_share) $tile(fast_window) $tile(fast_step)
repair_timing -setup -setup_margin $tile(eco_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $tile(eco_hold_margin) -setup_margin $tile(eco_setup_margin)
limit_flavor_share $tile(fast_flavor) $tile(main_flavor) $tile(eco_fast_share) {150 100 60 40 25 10}
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGED NETS
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas -report_file $build/eco_antennas.rpt

write_db $build/eco.odb

# REPORTS
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_sdc $tile(sdc)
write_stage_reports $build eco
write_clock_reports $build eco
