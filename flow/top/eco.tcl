source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $top(sdc)
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

# REPAIR
# With small margins only the ends that miss on the extracted wires, and
# those that meet hold too narrowly, are mended, so that few nets are routed
# again.
# No design repair: it lays chains of buffers on long wires that were met
# on the extracted wires already. Hold goes first, as at global route.
global_route -start_incremental

# CLOCK EDGES
# Sign-off allows 60 ps of clock slew at the typical corner, which is about
# 80 ps at SS here. Each tree buffer whose registers see more at SS takes
# the next size up.
set upsized {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $top(eco_clock_slew)} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set index [lsearch -exact $top(clock_sizes) [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $top(clock_sizes)] - 1 || $inst in $upsized} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $top(clock_sizes) [expr {$index + 1}]]]
    lappend upsized $inst
}
puts "Clock edges: [llength $upsized] tree buffers upsized"

repair_timing -hold -hold_margin $top(eco_hold_margin) -setup_margin $top(eco_setup_margin)
repair_timing -setup -setup_margin $top(eco_setup_margin) -skip_pin_swap
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}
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
write_stage_reports $build eco
write_clock_reports $build eco
