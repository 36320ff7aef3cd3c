source flow/common/read.tcl
source flow/common/flavors.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl

read_db $build/place.odb
read_sdc $top(sdc)
set block_db [ord::get_db_block]

# MEMORY CLOCK PINS
# The net that a clock net is buffered from, through buffers alone.
proc clock_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

set memory_clocks {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $top(memory_cells)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $top(memory_clock_pins) || [$iterm getNet] eq "NULL"} continue
        lappend memory_clocks $iterm [[clock_source [$iterm getNet]] getName]
        $iterm disconnect
    }
}
puts "Clock tree: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off"

# CLOCK TREE
# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M7 at about 12 to 19.
set_wire_rc -clock -layer $top(clock_wire_layer)
build_clock_tree $top(clock_buffers) $top(clock_root) $top(clock_sink_slew) $top(clock_skew)

# Each memory clock pin joins the nearest register branch of its own clock,
# which no gate lies on.
set branches {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $branches $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set branches $net [list {*}[lrange [$driver getAvgXY] 1 2] [[clock_source $net] getName]]
}
foreach {iterm source} $memory_clocks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    set distance 0
    dict for {net place} $branches {
        lassign $place branch_x branch_y branch_source
        if {$branch_source ne $source} continue
        set d [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$best eq ""} {
        error "Clock tree: no register branch of $source for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$distance / 1000.0}]]
}

# Port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $top(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at SS, hold at SS and FF. Hold buffers come out of setup slack, so
# hold repair keeps the setup margin too.
repair_design
repair_timing -setup -setup_margin $top(setup_margin)
repair_timing -hold -hold_margin $top(hold_margin) -setup_margin $top(setup_margin)
limit_flavor_share $top(fast_flavor) $top(main_flavor) $top(final_fast_share) {150 100 60 40 25 10}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage_reports $build cts
write_clock_reports $build cts

write_db $build/cts.odb
write_def $build/cts.def
