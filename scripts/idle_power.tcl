source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set out $::env(POWER_DIR)
file mkdir $out

# VIEWS AND LAYOUT
foreach lib [concat $kit(libs,TT) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The layout's constraints, with the clock at the grade's period. Their
# driving cells name the slow library, so the copy read here lets the timer
# find each cell in the typical one.
set handle [open $::env(SDC)]
set constraints [regsub -all -- {-library \S+ } [read $handle] {}]
close $handle
set handle [open $out/typical.sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $out/typical.sdc

# The clocks go once the constraints are read, so that every pin takes its
# activity from the simulation. A clock would give each pin of the ungated
# tree the clock's rate, also where the level above stops it.
set clock_ports [get_property [all_clocks] sources]
delete_clock [all_clocks]

# Blocks are counted at their own level.
set leaves {}
set blocks {}
set macros {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell in $::env(BLOCKS)} {
        lappend blocks $inst
    } else {
        lappend leaves $inst
        if {$cell in $::env(MACROS)} {
            lappend macros $inst
        }
    }
}
puts "IDLE POWER cells [llength $leaves], blocks [llength $blocks], macros [llength $macros]"

proc instance_rows {insts} {
    set rows {}
    foreach inst $insts {
        lappend rows [list [get_full_name $inst] [get_property $inst ref_name] \
            {*}[sta::instance_power $inst [sta::cmd_scene]]]
    }
    return $rows
}

proc write_rows {path rows} {
    set handle [open $path w]
    puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
}

# ONE RUN FOR EACH INSTANCE OF THE LEVEL
# SCOPES holds name=scope pairs, the scope being the instance's path in the
# activity file.
foreach entry $::env(SCOPES) {
    lassign [split $entry =] name scope
    read_vcd -scope $scope $::env(ACTIVITY)
    report_activity_annotation

    # Where the activity of every connected pin came from, which must be
    # the file.
    array unset origins
    foreach inst $leaves {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            set origin [lindex [get_property $pin activity] 2]
            incr origins($origin)
        }
    }
    foreach origin [lsort [array names origins]] {
        puts "IDLE POWER $name pins $origin $origins($origin)"
        if {$origin ne "vcd"} {
            puts "IDLE POWER ERROR: $origins($origin) pins of $name take their activity from $origin, not the file"
            exit 1
        }
    }
    # The simulation's clock, where the level is the simulation's top, must
    # run at the grade's period.
    if {$::env(PERIOD_PS) ne ""} {
        foreach port $clock_ports {
            set density [lindex [get_property [lindex [get_pins -of_objects [get_nets -of_objects $port]] 0] activity] 0]
            set period [expr {$density > 0 ? 2e12 / $density : 0}]
            puts "IDLE POWER $name clock [get_full_name $port] period $period ps"
            if {abs($period - $::env(PERIOD_PS)) > 0.001 * $::env(PERIOD_PS)} {
                puts "IDLE POWER ERROR: the clock [get_full_name $port] of $name runs at $period ps, not $::env(PERIOD_PS) ps"
                exit 1
            }
        }
    }
    write_rows $out/$name.tsv [instance_rows $leaves]

    # The activity of every macro input, from which the breakdown takes the
    # clock pins' share of the macro's internal power.
    set handle [open $out/${name}_macro_pins.tsv w]
    puts $handle "pin\ttransitions_per_s\torigin"
    foreach inst $macros {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            lassign [get_property $pin activity] density duty origin
            puts $handle "[get_full_name $pin]\t$density\t$origin"
        }
    }
    close $handle
    report_power
}
puts "IDLE POWER DONE"
