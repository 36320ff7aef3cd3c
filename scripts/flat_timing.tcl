# Flat timing of the block at one corner in one mode: the top's netlist with
# every copy of the hardened tile as its own netlist and parasitics, timed by
# the top's constraints. Runs from the repository's root.

source flow/common/kit.tcl
suppress_msg 1212
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES AND NETLISTS
foreach lib [concat $kit(libs,$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# PARASITICS
# The tile's parasitics are read once for each of its copies, under the
# copy's instance name.
read_spef $::env(TOP_SPEF)
set copies {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $::env(BLOCK)} {
        lappend copies [get_full_name $instance]
    }
}
if {$copies eq {}} {
    puts "FLAT ERROR no instance of $::env(BLOCK) in $::env(TOP)"
    exit 1
}
foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
}

# A driver without parasitics counts only where it has loads, since the
# kit's adders leave outputs open. A driver whose parasitics reach only some
# of its loads counts too, since a copy's parasitics that fail to join the
# top's at the tile pins show that way.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> section]} {
        set section [expr {$section eq "" ? "missing" : "partial"}]
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partial"} {
        puts "FLAT PARTIAL $name"
        incr partial
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || ($net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne "")} {
        puts "FLAT UNANNOTATED $name"
        incr unannotated
    }
}

# PORT REFERENCE
# The top's port budgets count from the clock arrival at its own registers,
# as in its constraints and sign-off. Flat, the registers of the tile copies
# would join that mean and move it by about 150 ps, since the tree reaches
# the tile pins ahead of the top's registers. The constraints call this
# procedure in place of at_mean_arrival when it is named, and it takes the
# top register nearest the mean of the top's registers at every corner.
proc top_port_reference {clock} {
    global copies
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "FLAT REFERENCE $name ideal"
        return [list -clock $name]
    }
    set own {}
    dict for {pin corners} $pins {
        set instance [get_full_name [$pin instance]]
        set inside 0
        foreach copy $copies {
            if {[string first "$copy/" $instance] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            dict set own $pin $corners
        }
    }
    if {![dict size $own]} {
        error "no register of the top on clock $name"
    }
    set sums {}
    dict for {pin corners} $own {
        dict for {corner time} $corners {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set mean [expr {[dict get $sums $corner] / [dict size $own]}]
            set off [expr {max($off, abs($time - $mean))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "every register of the top sees clock $name inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set means [lmap {corner sum} $sums {format "%s %.1f" $corner [sta::time_sta_ui [expr {$sum / [dict size $own]}]]}]
    puts [format "FLAT REFERENCE %s %s registers %d of %d mean %s" $name $label [dict size $own] [dict size $pins] \
        [join $means ", "]]
    return [list -clock $name -reference_pin $pin]
}
set ::port_reference top_port_reference

# CONSTRAINTS
# The committed SDC of the mode is read as after the clock tree. A layout
# placed without its tree is timed with ideal clocks.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# REPORTS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.hold.txt
report_check_types -violators > $report.violators.txt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "FLAT %s %s %s copies %d setup %.1f setup_tns %.1f hold %.1f hold_tns %.1f unannotated %d partial %d" \
    $mode $corner $::env(CLOCKS) [llength $copies] $setup $setup_total $hold $hold_total $unannotated $partial]
