source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $top(sdc)
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
# Port budgets count from the register nearest the mean clock arrival,
# which is picked as the constraints are read, so they are read again on
# the extracted wires.
read_sdc $top(sdc)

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
# chain gains or loses buffers until their mean lies at least the lead and
# less than a step more ahead of the tiles' registers. The fine trim after
# routing takes the rest. Returns the number of buffers added and removed.
set block_db [ord::get_db_block]
set tile_insertion [expr {$top(late_derate) * [tile_clock_insertion [lindex $macro_libs(slow) 0]]}]

proc tile_pin_arrivals {} {
    global top
    set risers {}
    if {$top(tile_gate_risers)} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $top(tile_master)} {
                lappend risers [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
            }
        }
    }
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_riser_* [$inst getName]] || $inst in $risers} {
            set output [driver_output $inst]
            set pin [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
            dict set arrivals $inst [clock_arrival $pin max]
        }
    }
    return $arrivals
}

proc balance_clock {round trim_tiles} {
    global top tile_insertion
    set block_db [ord::get_db_block]
    set arrivals [tile_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {inst arrival} $arrivals {
        if {!$trim_tiles} break
        set count [expr {int(floor(($latest - $arrival) / $top(eco_trim_step) + 0.5))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $top(clock_delay_buffer) -load_pins [get_pins [$inst getName]/[[[driver_input $inst] getMTerm] getName]] \
                -buffer_name clock_tile_trim -net_name clock_tile_trim
            incr added
        }
    }
    lassign [register_means extracted] late_mean early_mean
    set offset [expr {$latest + $tile_insertion - $late_mean}]
    set count [expr {int(floor(($offset - $top(eco_register_lead)) / $top(eco_delay_step)))}]

    # The registers' delay chain starts at the clock pin or a spine buffer,
    # and ends on the pins of the registers' tree, which are the only loads
    # of these nets that are no buffers of this script's, no memory branch
    # and not the tiles' gate.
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
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match clock_* [$inst getName]] \
                || [string match memory_clock_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
            lappend root_pins [$inst getName]/[[$iterm getMTerm] getName]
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
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "Clock balance, round %d: tile pins within %.1f ps, tiles' registers about %.1f ps and the top's %.1f ps at SS (%+.1f ps); %d buffers added on tile branches, %d on the registers' delay" \
        $round $spread [expr {$latest + $tile_insertion}] $late_mean $offset $added $count]
    return [expr {$added + abs($count)}]
}

balance_clock 1 1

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

set_opt_config -keep_sizing_vt 0
repair_timing -hold -hold_margin $top(eco_hold_margin) -setup_margin $top(eco_setup_margin)
repair_timing -setup -setup_margin $top(eco_setup_margin) -skip_pin_swap
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGED NETS
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# SECOND BALANCE ROUND
# The first round's delay buffers and wires are measured again on extracted
# wires. Where the registers' mean is still more than half a step off the
# tiles', their delay chain is set once more, with its repairs. The tile
# pins keep their trims: a second trim of about 20 ps only moves the latest
# tile pin, which the registers follow.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_round.spef
read_spef $build/eco_round.spef
read_sdc $top(sdc)
global_route -start_incremental
if {[balance_clock 2 0]} {
    repair_timing -hold -hold_margin $top(eco_hold_margin) -setup_margin $top(eco_setup_margin)
    repair_timing -setup -setup_margin $top(eco_setup_margin) -skip_pin_swap
    limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
} else {
    global_route -end_incremental
}
check_antennas -report_file $build/eco_antennas.rpt

# FINE CLOCK TRIM
# A delay buffer is about 15 ps, so the registers' mean can still be a step
# ahead of the tiles' registers. Their delay buffers go to slower flavors of
# the same footprint, one flavor at a time along the chain, which changes no
# placement or wire, and the setting that brings the registers nearest the
# lead ahead of the tiles, and not behind them, is kept.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_trim.spef
read_spef $build/eco_trim.spef
read_sdc $top(sdc)
set delays [lsort -dictionary [lmap inst [$block_db getInsts] {
    if {![string match clock_register_delay_* [$inst getName]]} continue
    set inst
}]]

# Where the balance left no delay buffer, the buffers at the root of the
# registers' tree take the trim, since they too are passed by every register
# and by no tile pin.
if {![llength $delays]} {
    set chain_nets [list [[$block_db findBTerm clk] getNet]]
    foreach inst [$block_db getInsts] {
        if {[string match clock_spine_* [$inst getName]]} {
            lappend chain_nets [[$inst findITerm Y] getNet]
        }
    }
    foreach net $chain_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match clock_* [$inst getName]] \
                || [string match memory_clock_* [$inst getName]]} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend delays $inst
            }
        }
    }
    set delays [lsort -unique $delays]
}
set best_level 0
set best_error 1e30
set flavors $top(eco_trim_flavors)
set steps [expr {[llength $flavors] - 1}]
for {set level 0} {$level <= $steps * [llength $delays]} {incr level} {
    set index 0
    foreach inst $delays {
        set flavor [lindex $flavors [expr {max(0, min($steps, $level - $index * $steps))}]]
        set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] $flavor]
        if {$master ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        incr index
    }
    set arrivals [tile_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    lassign [register_means extracted] late_mean early_mean
    set lead [expr {$latest + $tile_insertion - $late_mean}]
    puts [format "Clock trim, level %d: the top's registers %.1f ps ahead of the tiles' at SS" $level $lead]
    # A setting that puts the registers behind the tiles is taken only when
    # every setting does.
    set error [expr {$lead >= 0 ? abs($lead - $top(eco_register_lead)) : 1e6 - $lead}]
    if {$error < $best_error} {
        set best_error $error
        set best_level $level
    }
}
set index 0
foreach inst $delays {
    set flavor [lindex $flavors [expr {max(0, min($steps, $best_level - $index * $steps))}]]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] $flavor]]
    incr index
}
puts "Clock trim: level $best_level kept on [join [lmap inst $delays {$inst getName}] {, }]"

write_db $build/eco.odb

# REPORTS
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_sdc $top(sdc)
write_stage_reports $build eco
write_clock_reports $build eco
set arrivals [tile_pin_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
lassign [register_means extracted] late_mean early_mean
puts [format "Clock balance, final: tile pins within %.1f ps, tiles' registers about %.1f ps and the top's %.1f ps at SS (%+.1f ps)" \
    [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}] [expr {$latest + $tile_insertion}] $late_mean \
    [expr {$latest + $tile_insertion - $late_mean}]]
