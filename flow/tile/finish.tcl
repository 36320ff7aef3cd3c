# The typical corner is loaded too, for the clock slew that sign-off judges
# there.
set ::env(CORNERS) "slow fast typical"
source flow/common/read.tcl
source flow/common/reports.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/$::env(ROUTED_STAGE).odb
set ::clock_tree_built 1
read_sdc $tile(sdc)

# FILL
# Decap cells fill the larger gaps and filler cells the rest, so that every
# row is filled and the wells stay continuous. Taps stay where they are.
filler_placement $tile(fill_cells)
global_connect
check_placement -verbose

# CHECKS
check_routing_rules $build/final_drc.rpt
check_antennas -report_file $build/final_antennas.rpt

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# REPORTS
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc $tile(sdc)
write_stage_reports $build final
write_clock_reports $build final
