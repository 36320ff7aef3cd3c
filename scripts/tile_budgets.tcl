# The tile's shortest external paths at FF, from the block's routed layout:
# the earliest arrival at each tile input and the latest hold requirement at
# each tile output, both against the mean clock arrival at the tile's own
# registers. They give the tile's minimum input and output delays. Runs in
# two sessions from the repository's root: LEVEL=tile measures the tile's
# own mean register latency from its clock pin, LEVEL=top takes it as
# TILE_LATENCY (ps) and measures the block.

source flow/common/kit.tcl
suppress_msg 1212
set corner FF

# DESIGN AND PARASITICS
foreach lib [concat $kit(libs,$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::timing_view [expr {$::env(LEVEL) eq "tile"}]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(LEVEL) eq "tile"} {
    puts [format "BUDGET latency %.1f" [mean_clock_arrival clk]]
    exit 0
}

# TIMES AT A PIN
# The earliest arrival of either edge at a pin, the rising clock's arrival
# midway between early and late, and for an output the time before which its
# data must not change, from its worst hold path.
proc arrival {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc earliest {pin} {
    set times [lsearch -all -inline -not [list [arrival $pin rise min] [arrival $pin fall min]] {}]
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$times]
}

proc clock_arrival {pin} {
    expr {([arrival $pin rise min] + [arrival $pin rise max]) / 2}
}

proc hold_required {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_slack_path $vertex min]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [$path slack]}]]
}

# TILE PINS
sta::worst_slack_cmd min
sta::worst_slack_cmd max
sta::find_requireds

# Input delays count from the tile's mean register arrival, which is its
# clock pin's arrival plus the tile's own latency.
set latency $::env(TILE_LATENCY)
set worst {}
foreach tile [get_cells -filter "ref_name == $::env(BLOCK)" *] {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    set reference [expr {[clock_arrival $clock_pin] + $latency}]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        regsub {\[.*} $port {} group
        if {$group eq "clk"} continue
        if {[get_property $pin direction] eq "input"} {
            set time [earliest $pin]
            if {$time eq ""} continue
            set value [expr {$time - $reference}]
        } else {
            set time [hold_required $pin]
            if {$time eq ""} continue
            set value [expr {$reference - $time}]
        }
        if {![dict exists $worst $group] || $value < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $value [get_full_name $pin]]
        }
    }
}
if {![dict size $worst]} {
    error "no pin of $::env(BLOCK) has a timed path"
}
foreach group [lsort [dict keys $worst]] {
    puts [format "BUDGET %s %.1f %s" $group {*}[dict get $worst $group]]
}
