# The block's pin file: the order of its ports along the south edge, in the
# neighbor's byte-lane order. Each lane holds, byte by byte, the column, row,
# load and out byte with the byte's two predicate bits beside them. Command,
# handshakes, clock, reset and scan take the middle between lanes 3 and 4.

proc byte_pins {port byte} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$port\[[expr {8 * $byte + $bit}]\]"
    }
    return $names
}

proc lane_pins {lane} {
    set names {}
    for {set byte [expr {4 * $lane}]} {$byte < 4 * $lane + 4} {incr byte} {
        lappend names {*}[byte_pins op_col $byte] {*}[byte_pins op_row $byte]
        lappend names {*}[byte_pins ld_data $byte] {*}[byte_pins ro_data $byte]
        lappend names "op_col_pred\[$byte\]" "op_row_pred\[$byte\]"
    }
    return $names
}

proc control_pins {} {
    set names {}
    foreach port {scan_in op_valid op_ready op_cmd ld_valid ld_ready ld_row rst_n clk scan_en
                  ro_valid ro_ready ro_tag scan_out} {
        lappend names {*}[lsort -dictionary [lmap bit [get_ports $port] {get_full_name $bit}]]
    }
    return $names
}
