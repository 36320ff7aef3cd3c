# Pins on the south edge, on a vertical layer, spread over a span and kept
# off the power straps.

# Free tracks of the layer, in um, clear of every special wire on it within
# reach of the pins along the south edge.
proc free_tracks {layer_name clearance length} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu [expr {$length + $clearance}]]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMin] > $reach} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set margin [ord::microns_to_dbu $clearance]
    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$x > $low - $margin && $x < $high + $margin} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks [ord::dbu_to_microns $x]
        }
    }
    return $tracks
}

# Spreads the pins evenly over x0 to x1 in the order given, each on the
# nearest track that is free and not yet taken.
proc place_south_pins {names x0 x1 layer_name length tracks_var taken_var} {
    upvar $tracks_var tracks
    upvar $taken_var taken
    set block [ord::get_db_block]
    set y [expr {[ord::dbu_to_microns [[$block getDieArea] yMin]] + $length / 2}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set step [expr {($x1 - $x0) / [llength $names]}]
    set index 0
    foreach name $names {
        set target [expr {$x0 + ($index + 0.5) * $step}]
        set best ""
        foreach x $tracks {
            if {[info exists taken($x)] || $x < $x0 || $x > $x1} continue
            if {$best eq "" || abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        if {$best eq ""} {
            error "Pins: no free $layer_name track left for $name between $x0 and $x1"
        }
        set taken($best) 1
        place_pin -pin_name $name -layer $layer_name -location [list $best $y] -pin_size [list $width $length]
        incr index
    }
}
