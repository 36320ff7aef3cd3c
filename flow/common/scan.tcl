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

# RESTITCH BY CLOCK BRANCH
# Once the tree stands, each chain is laid anew over whole leaf clusters, so
# that neighbouring flops share the tree down to their leaf driver wherever
# the chain allows. Leaves are taken in order of x into chains of near-equal
# length, on the same scan port bits as before. A chain runs out from the
# scan pins over every other leaf of its band and back over the rest, and
# within a leaf the flops follow x.
proc restitch_scan_chains {in_port out_port bits origin_x} {
    global kit
    lassign $kit(scan_pins) enable_pin input_pin output_pin
    set block [ord::get_db_block]

    # Ends of the chains, which stay: the net that feeds the first scan
    # input, and the pin that the last scan output drives.
    set heads {}
    set tails {}
    foreach bit $bits {
        set net [[$block findBTerm "$in_port\[$bit\]"] getNet]
        dict set heads $bit [scan_head_net $net $input_pin]
        dict set tails $bit [scan_tail_pin [$block findBTerm "$out_port\[$bit\]"]]
    }

    # Flops by leaf driver.
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm $input_pin] eq "NULL"} continue
        set clock [[$inst findITerm CLK] getNet]
        dict lappend leaves [[$clock getFirstOutput] getInst] $inst
    }
    set ordered {}
    dict for {driver flops} $leaves {
        lappend ordered [list [expr {[lindex [$driver getLocation] 0] / 1000.0}] $flops]
    }
    set ordered [lsort -real -index 0 $ordered]
    set total 0
    foreach leaf $ordered {
        incr total [llength [lindex $leaf 1]]
    }

    # Old links go, and the chains are laid leaf by leaf.
    foreach leaf $ordered {
        foreach inst [lindex $leaf 1] {
            [$inst findITerm $input_pin] disconnect
        }
    }
    set chains [llength $bits]
    set taken 0
    set chain 0
    set band {}
    foreach leaf $ordered {
        lappend band $leaf
        incr taken [llength [lindex $leaf 1]]
        if {$taken >= ($chain + 1) * $total / $chains || $leaf eq [lindex $ordered end]} {
            set bit [lindex $bits $chain]
            set order [scan_band_order $band $origin_x]
            set net [dict get $heads $bit]
            foreach inst $order {
                [$inst findITerm $input_pin] connect $net
                set net [output_net [$inst findITerm $output_pin]]
            }
            set tail [dict get $tails $bit]
            set old [$tail getNet]
            $tail disconnect
            $tail connect $net
            remove_unloaded_buffers $old
            puts "Scan: chain $bit has [llength $order] flops over [llength $band] leaves"
            set band {}
            incr chain
        }
    }
}

proc scan_band_order {band origin_x} {
    set keyed [lmap leaf $band {list [expr {abs([lindex $leaf 0] - $origin_x)}] {*}$leaf}]
    set by_distance [lmap leaf [lsort -real -index 0 $keyed] {lrange $leaf 1 end}]
    set out {}
    set back {}
    set index 0
    foreach leaf $by_distance {
        if {$index % 2 == 0} {
            lappend out $leaf
        } else {
            set back [linsert $back 0 $leaf]
        }
        incr index
    }
    set order {}
    foreach leaf [concat $out $back] {
        set flops [lmap inst [lindex $leaf 1] {list [expr {[lindex [$inst getLocation] 0]}] $inst}]
        foreach flop [lsort -integer -index 0 $flops] {
            lappend order [lindex $flop 1]
        }
    }
    return $order
}

# The net that feeds a chain's first scan input: the port's own net, or the
# output of the buffers that the port drives.
proc scan_head_net {net input_pin} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq $input_pin} {
                return $net
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "Scan: no scan input behind [$net getName]"
        }
        set net $next
    }
}

# The pin that takes the chain's last scan output: the input of the port's
# buffer, or the port itself.
proc scan_tail_pin {port} {
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0} return
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
