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

# PORT BUFFERS
# Each port's own buffer is moved to its pin, and the wire between them is
# kept as it is, so that no repair puts a long wire between a pin and its
# first cell. The buffer itself may still be sized.
proc hold_port_buffers {} {
    set block [ord::get_db_block]
    set row_y [[$block getCoreArea] yMin]
    set held 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set_dont_touch [get_nets [$net getName]]
        incr held
    }
    puts "Ports: $held buffers held at their pins"
}
