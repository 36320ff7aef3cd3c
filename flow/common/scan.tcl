# Scan insertion on the database: flops are swapped after the floorplan and
# stitched by location after the first global placement.

# SWAP
# Each plain flop becomes the scan flop of the same size and flavor under its
# own name, with its scan enable on the given port.
proc swap_scan_flops {enable_port} {
    global kit
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    lassign $kit(scan_pins) enable_pin
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp $kit(plain_flop) $name]} continue
        set master [[ord::get_db] findMaster [regsub $kit(plain_flop) $name $kit(scan_flop)]]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm $enable_pin] connect $enable
        incr count
    }
    puts "Scan: $count flops swapped"
    return $count
}

# STITCH
# Flops are parted into equal bands along x, one chain a band, on the scan
# port bits given. A chain runs out from the scan pins along the lower half of
# its band and back along the upper half, snaking through stripes of the
# given width.
proc stitch_scan_chains {in_port out_port bits max_length stripe origin_x} {
    global kit
    lassign $kit(scan_pins) enable_pin input_pin output_pin
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm $input_pin] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $inst]
    }
    set total [llength $flops]
    set chains [llength $bits]
    if {$total > $chains * $max_length} {
        puts "Warning: scan: $total flops make chains over $max_length on $chains chains"
    }
    set flops [lsort -real -index 0 $flops]
    set heights [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set middle_y [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]

    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band [lrange $flops $first $last]
        set first [expr {$last + 1}]

        # Stripes are counted outward from the scan pins.
        set lower {}
        set upper {}
        foreach flop $band {
            lassign $flop x y inst
            set stripe_index [expr {int(abs($x - $origin_x) / $stripe)}]
            set key [list $stripe_index [expr {$stripe_index % 2 ? -$y : $y}] $inst]
            if {$y < $middle_y} {
                lappend lower $key
            } else {
                lappend upper $key
            }
        }
        set order [concat \
            [lsort -integer -index 0 [lsort -real -index 1 $lower]] \
            [lsort -integer -decreasing -index 0 [lsort -real -index 1 $upper]]]

        # Scan input, flop to flop, scan output.
        set bit [lindex $bits $chain]
        set net [[$block findBTerm "$in_port\[$bit\]"] getNet]
        foreach key $order {
            set inst [lindex $key 2]
            [$inst findITerm $input_pin] connect $net
            set net [output_net [$inst findITerm $output_pin]]
        }
        set port [$block findBTerm "$out_port\[$bit\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $net
        remove_undriven_ties $tied
        puts "Scan: chain $bit has [llength $order] flops"
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# A scan output port in the RTL is tied off, and the tie cell goes once the
# chain drives the port.
proc remove_undriven_ties {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
