# Outline and lane positions shared by the block and its tile. The tile is a
# strip across the block's die, so both have this width. Eight 32-bit lanes
# ascend west to east, and the control group lies between lanes 3 and 4.

set block(width) 278.0
set block(aspect) 1.25

set lanes(count) 8
set lanes(control_width) 24.0

proc lane_span {die_width lane} {
    global lanes
    set width [expr {($die_width - $lanes(control_width)) / $lanes(count)}]
    set x0 [expr {$lane * $width}]
    if {$lane >= $lanes(count) / 2} {
        set x0 [expr {$x0 + $lanes(control_width)}]
    }
    return [list $x0 [expr {$x0 + $width}]]
}

proc control_span {die_width} {
    global lanes
    set x0 [expr {($die_width - $lanes(control_width)) / 2}]
    return [list $x0 [expr {$x0 + $lanes(control_width)}]]
}
