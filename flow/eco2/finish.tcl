# The changed top's final views and reports, as the base's finish stage
# writes them, without fill: the start's fill stays where it was.
set ::env(CORNERS) "slow fast typical"
source flow/common/read.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl

read_db $build/change.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the supply nets; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance $top(m8_resistance)
set_layer_rc -layer M9 -resistance $top(m9_resistance)
set ::clock_tree_built 1
read_sdc $top(sdc)
check_placement -verbose

# CHECKS
check_routing_rules $build/final_drc.rpt
check_antennas -report_file $build/final_antennas.rpt

# FINAL VIEWS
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
