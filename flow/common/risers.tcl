# Broadcast risers. A net that reaches pins of several tiles gets one strong
# buffer below the stack for its tile pins, and the net from that buffer is
# kept whole, so that it rises over the tiles as one wire with a drop at each
# tile. Repair would otherwise give each tile a wire of its own, and the
# wires over the lowest tile would outgrow its tracks. Clock nets are left to
# the tree.

proc keep_broadcast_risers {tile_master buffer_cell gap} {
    set block [ord::get_db_block]
    set y ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set bottom [expr {[lindex [$inst getLocation] 1] / 1000.0 - $gap}]
        if {$y eq "" || $bottom < $y} {
            set y $bottom
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        set x ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $tile_master || ![$iterm isInputSignal]} continue
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found pin_x
            set x [expr {$pin_x / 1000.0}]
        }
        if {[llength $pins] < 2 || [sta::is_clock [lindex $pins 0]]} continue
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list $x $y] -buffer_name riser -net_name riser]
        set_dont_touch [get_cells [get_full_name $buffer]]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
        incr count
    }
    puts "Risers: $count broadcast nets kept whole"
}
