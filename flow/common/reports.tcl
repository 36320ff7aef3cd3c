# Timing, area and placement figures of a stage, written to the build folder.

proc write_stage_reports {build stage} {
    set prefix $build/${stage}
    report_checks -path_delay max -group_path_count 20 -format end > ${prefix}_setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

    # Utilization counts cells, taps and macros over the core as sign-off
    # does, and standard cells alone over the rows.
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set standard_area 0.0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        incr cells
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
        }
        set area [expr {$area + $cell_area}]
        if {![$master isBlock]} {
            set standard_area [expr {$standard_area + $cell_area}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set summary [open ${prefix}_summary.txt w]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.1f" [expr {$area / 1e6}]]
    puts $summary [format "core_area_um2 %.1f" [expr {$core_area / 1e6}]]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
    puts $summary [format "standard_cell_area_um2 %.1f" [expr {$standard_area / 1e6}]]
    puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $standard_area / $row_area}]]
    puts $summary [format "spare_cells %d" $spares]
    puts $summary [format "spare_area_um2 %.1f" [expr {$spare_area / 1e6}]]
    puts $summary [format "row_utilization_without_spares_pct %.1f" [expr {100.0 * ($standard_area - $spare_area) / $row_area}]]
    puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set loop [get_pins -quiet u_accumulator.g_row*.row_value*/D]
    if {[llength $loop]} {
        set worst [lindex [find_timing_paths -path_delay max -to $loop -group_path_count 1] 0]
        puts $summary [format "loop_setup_wns_ps %.1f" [sta::time_sta_ui [$worst slack]]]
    }
    close $summary
    puts [read [open ${prefix}_summary.txt]]
}

# Skew, insertion delay and the slowest edge at the register clock pins, at
# each corner of the session.
proc write_clock_reports {build stage} {
    set prefix $build/${stage}
    set report [open ${prefix}_clock.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $report "CORNER $corner"
        with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 1]
        with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
        puts $report $skew
        puts $report $latency
    }
    set slowest 0.0
    set slowest_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    puts $report [format "clock_slew_ps %.1f at %s" $slowest $slowest_pin]
    close $report
    puts [read [open ${prefix}_clock.txt]]
}
