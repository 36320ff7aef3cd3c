# Port slacks of a hardened level at one corner. SIDE block times the level
# from its routed netlist and parasitics with its own constraints. SIDE views
# times it as the parent sees it, from its LEF and Liberty view in a
# generated parent, with the constraints that the block side translated.
# Runs from the repository's root.

source flow/common/kit.tcl
suppress_msg 1212
set corner $::env(CORNER)
set side $::env(SIDE)
set report $::env(REPORT)

proc fail {message} {
    puts "VIEWS ERROR $message"
    exit 1
}

# PHYSICAL VIEWS
set lefs [expr {$side eq "block" ? $::env(MACRO_LEFS) : $::env(LEF)}]
foreach lef [concat $kit(tech_lef) $kit(cell_lefs) $lefs] {
    read_lef $lef
}

# LIBRARIES AND NETLIST
# The parent reads the kit's cells too, for the inputs' driving cell.
foreach lib $kit(libs,$corner) {
    read_liberty $lib
}
if {$side eq "block"} {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(VIEW)
    read_verilog $::env(NETLIST)
    link_design $::env(PARENT)
    if {[get_cells -quiet $::env(INSTANCE)] eq ""} {
        fail "no instance $::env(INSTANCE) in the parent"
    }
    set cell [get_property [get_cells $::env(INSTANCE)] ref_name]
    if {[get_lib_cells -quiet */$cell] eq ""} {
        fail "the Liberty view has no cell $cell"
    }
}

# CONSTRAINTS
# The block side reads the level's own constraints as after the clock tree,
# as its sign-off does, and writes them back out with every reference
# register named.
if {$side eq "block"} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $report.sdc
} else {
    read_sdc $::env(SDC)
}

# WORST PATHS
report_checks -path_delay min_max -fields {slew cap} -digits 1 > $report.paths.txt

# REFERENCE REGISTERS
# Each port delay that names a reference register counts from that
# register's clock arrival, the late one for -max and the early one for -min.
# The parent counts from the clock's edge at its source instead, so the
# block side gives those arrivals from the same edge, and the views side
# gives the clock's arrival at the block's clock pin.
if {$side eq "block"} {
    set stream [open $report.sdc]
    set written [read $stream]
    close $stream
    set references {}
    foreach {- name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
        dict set references $name 1
    }
    foreach name [dict keys $references] {
        set pin [get_pins $name]
        puts [format "VIEWS REFERENCE %s %.3f %.3f" $name [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
} else {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set pin [get_pins $::env(INSTANCE)/[get_full_name $source]]
            puts [format "VIEWS CLOCK %s %s %.3f %.3f" [get_name $clock] [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
}

# PORT SLACKS
# Worst setup and hold slack of the paths from each input and into each
# output, clock ports left out. A port without a timed path reads INF.
proc port_slack {port side} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst INF
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "INF" ? $worst : [format %.3f $worst]}]
}

foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    puts "VIEWS PORT [get_full_name $port] [get_property $port direction] [port_slack $port max] [port_slack $port min]"
}
puts "VIEWS DONE $side $corner"
