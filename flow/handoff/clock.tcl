source flow/common/read.tcl

read_db $build/final.odb
read_spef $build/final.spef

# Without the inputs' driving cell the times count from an ideal edge at the
# clock pin, as in the Liberty views.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# REGISTERS
# Each flop is taken midway between its early and late arrival, as the port
# budgets take it. Macros and clock gates are no sinks of the tree.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [[$inst getMaster] getName]
    }
}
set earlies {}
set lates {}
set times {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set inst [$pin instance]
    if {[dict exists $macros [get_full_name $inst]]} continue
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set gate [expr {$gate || [sta::is_clock $out]}]
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend earlies $early
    lappend lates $late
    lappend times [expr {($early + $late) / 2}]
}
if {![llength $times]} {
    error "no register is clocked by clk"
}

# MACRO CLOCK PINS
set macro_times {}
dict for {name master} $macros {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict lappend macro_times $master [expr {($early + $late) / 2}]
        }
    }
}

# REPORT
set corner [lindex $corners 0]
set report [open $::env(VIEW) a]
puts $report "corner $corner ($kit(corner,$corner)), from the clk pin with an ideal edge, in ps"
puts $report [format "  registers %d: least %.1f mean %.1f most %.1f, earliest early %.1f, latest late %.1f" \
    [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
dict for {master pins} $macro_times {
    puts $report [format "  %s clock pins %d: %.1f to %.1f" $master [llength $pins] \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}
close $report
