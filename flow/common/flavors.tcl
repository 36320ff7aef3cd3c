# Share of a threshold flavor. Repair takes the fast flavor freely, so the
# cells of that flavor with the most setup slack go back to the main flavor
# until the flavor is within its share of the cells.

proc flavor_counts {suffix} {
    set total 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr total
        if {[string match *$suffix [$master getName]]} {
            incr count
        }
    }
    return [list $count $total]
}

# The tree's buffers and gate copies keep their flavor, which the tree's
# balance counts on.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc limit_flavor_share {from to share margins} {
    foreach margin $margins {
        lassign [flavor_counts $from] count total
        set excess [expr {$count - int($share * $total)}]
        if {$excess <= 0} break
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *$from $name] || [$inst isDoNotTouch] || [drives_clock $inst]} continue
            set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$twin eq "NULL"} continue
            set slack 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack > $margin} {
                lappend candidates [list $slack $inst $twin]
            }
        }
        set swapped 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {$swapped >= $excess} break
            [lindex $candidate 1] swapMaster [lindex $candidate 2]
            incr swapped
        }
        puts "Flavors: $swapped cells from $from to $to above $margin ps of slack"
    }
    lassign [flavor_counts $from] count total
    puts [format "Flavors: %d of %d cells are %s (%.1f%%)" $count $total $from [expr {100.0 * $count / $total}]]
}

# The other way: cells of the slower flavors on the least slack take the fast
# flavor's twin, which shares their footprint, until the fast flavor holds its
# share. A register counts by its data input too, where its setup time lies. Swaps go in steps, so that each step sees the slack that the last
# one left, and stop at cells with more than the window of setup slack. A
# step of zero swaps nothing.
proc fill_flavor_share {to share window step} {
    if {$step <= 0} return
    while 1 {
        lassign [flavor_counts $to] count total
        set room [expr {int($share * $total) - $count}]
        if {$room <= 0} break
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master getType] ne "CORE" || [string match *$to $name] || [$inst isDoNotTouch] ||
                [drives_clock $inst] || ![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $name -> base]} continue
            set twin [[ord::get_db] findMaster $base$to]
            if {$twin eq "NULL"} continue
            set slack 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack < $window} {
                lappend candidates [list $slack $inst $twin]
            }
        }
        if {$candidates eq {}} break
        set swapped 0
        foreach candidate [lsort -real -increasing -index 0 $candidates] {
            if {$swapped >= min($room, $step)} break
            [lindex $candidate 1] swapMaster [lindex $candidate 2]
            incr swapped
        }
        puts "Flavors: $swapped cells to $to below $window ps of slack"
        if {$swapped < $step} break
    }
    lassign [flavor_counts $to] count total
    puts [format "Flavors: %d of %d cells are %s (%.1f%%)" $count $total $to [expr {100.0 * $count / $total}]]
}
