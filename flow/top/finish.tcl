# The typical corner is loaded too, for the clock slew that sign-off judges
# there.
set ::env(CORNERS) "slow fast typical"
source flow/common/read.tcl
source flow/common/reports.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/$::env(ROUTED_STAGE).odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the supply nets; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance $top(m8_resistance)
set_layer_rc -layer M9 -resistance $top(m9_resistance)
set ::clock_tree_built 1
read_sdc $top(sdc)

# FILL
# Decap cells fill the larger gaps and filler cells the rest, so that every
# row is filled and the wells stay continuous. Taps stay where they are. The
# room held around spare groups is filled too.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $top(fill_cells)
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
read_sdc $top(sdc)
write_stage_reports $build final
write_clock_reports $build final
