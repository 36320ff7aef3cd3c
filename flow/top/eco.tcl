source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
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

# CLOCK BALANCE
# The tree stage balanced the tile pins and the registers on global routes,
# which read the long wires up to the tiles 15 to 40 ps slow. On the
# extracted wires a tile pin reached more than half a delay step before the
# latest one gets delay buffers ahead of its riser, and the registers' delay
# chain gains or loses buffers until their mean lies the tiles' insertion
# after the tile pins.
set block_db [ord::get_db_block]
set tile_insertion [expr {$top(late_derate) * [tile_clock_insertion [lindex $macro_libs(slow) 0]]}]
set risers {}
foreach inst [$block_db getInsts] {
    if {[string match clock_riser_* [$inst getName]]} {
        set pin [lindex [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
        dict set risers $inst $pin
    }
}
set arrivals [dict map {inst pin} $risers {clock_arrival $pin max}]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
dict for {inst arrival} $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $top(clock_delay_step) + 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $top(clock_delay_buffer) -load_pins [get_pins [$inst getName]/A] \
            -buffer_name clock_tile_trim -net_name clock_tile_trim
        incr added
    }
}
lassign [register_means extracted] late_mean early_mean
set count [expr {int(floor(($latest + $tile_insertion - $late_mean) / $top(clock_delay_step) + 0.5))}]

# The registers' delay chain starts at the clock pin or a spine buffer, and
# ends on the pins of the registers' tree, which are the only loads of these
# nets that are no buffers of this script's.
set delays {}
set chain_nets [list [[$block_db findBTerm clk] getNet]]
foreach inst [$block_db getInsts] {
    if {[string match clock_register_delay_* [$inst getName]]} {
        lappend delays [$inst getName]
    }
    if {[string match clock_register_delay_* [$inst getName]] || [string match clock_spine_* [$inst getName]]} {
        lappend chain_nets [[$inst findITerm Y] getNet]
    }
}
set root_pins {}
foreach net $chain_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clock_* [[$iterm getInst] getName]]} continue
        lappend root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
if {![llength $root_pins]} {
    error "Clock balance: no registers' tree behind the clock pin"
}
if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $top(clock_delay_buffer) -load_pins [get_pins $root_pins] \
            -buffer_name clock_register_delay_eco -net_name clock_register_delay_eco
    }
} elseif {$count < 0} {
    foreach name [lrange [lsort -dictionary -decreasing $delays] 0 [expr {-$count - 1}]] {
        remove_buffers $name
    }
}
puts [format "Clock balance: tiles' registers about %.1f ps and the top's %.1f ps at SS; %d buffers added on tile branches, %d on the registers' delay" \
    [expr {$latest + $tile_insertion}] $late_mean $added $count]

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
