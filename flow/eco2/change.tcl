# Release 2.1's store pacing on release 2.0's final top, in metal only: the
# pacing term is made of spare gates, its registers are spare scan flops,
# and only the nets whose pins change are routed.
source flow/common/read.tcl
source flow/top/settings.tcl
source flow/eco2/settings.tcl

read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $top(sdc)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc only_one {what items} {
    if {[llength $items] != 1} {
        error "ECO: expected one $what, found [llength $items]"
    }
    return [lindex $items 0]
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# INPUT NETS
# Each is found from the named registers of issue and the store staging.
# The flops hold their register's value and show its inverse on QN.
set issue u_issue
set stage u_store_stage

# A slot is free while slots_used is below 64, which is the QN of its top
# bit. The term (!head_to_row_out | slot_free) is the only use of that QN
# outside the counter's own bit, whose sum is an XNOR, and the chain.
set slot_flop [find_inst "$issue.slots_used\[6\]\$_DFF_P_"]
set slot_free [pin_net $slot_flop QN]
set slot_loads {}
set counter_loads {}
foreach iterm [$slot_free getITerms] {
    if {[$iterm getInst] eq $slot_flop} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} continue
    if {[string match XNOR* [master_of $iterm]] || [string match XOR* [master_of $iterm]]} {
        lappend counter_loads $iterm
    } else {
        lappend slot_loads $iterm
    }
}
only_one "counter sum on slot_free" $counter_loads
if {![llength $slot_loads]} {
    error "ECO: slot_free drives no issue logic"
}

set reset_inverse [pin_net [find_inst "$issue.reset_q\$_DFF_P_"] QN]
set landing_inverse [pin_net [find_inst "$stage.read_landing\$_DFF_P_"] QN]

# No rows in the SRAM: the AND of every stored_rows bit's inverse.
set bits {}
for {set bit 0} {$bit < 7} {incr bit} {
    dict set bits [pin_net [find_inst "$stage.stored_rows\[$bit\]\$_DFF_P_"] QN] [list $bit]
}
set all_zero {}
set grown 1
while {$grown && $all_zero eq ""} {
    set grown 0
    foreach inst [$block getInsts] {
        if {![string match AND* [[$inst getMaster] getName]]} continue
        set output [pin_net $inst Y]
        if {[dict exists $bits $output]} continue
        set covered {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![dict exists $bits [$iterm getNet]]} {
                set covered {}
                break
            }
            lappend covered {*}[dict get $bits [$iterm getNet]]
        }
        if {![llength $covered]} continue
        dict set bits $output [lsort -unique -integer $covered]
        set grown 1
        if {[llength [dict get $bits $output]] == 7} {
            lappend all_zero $inst
        }
    }
}
set stored_none [pin_net [only_one "AND of every stored_rows bit" $all_zero] Y]

puts "ECO inputs: slot_free [$slot_free getName] with [llength $slot_loads] issue loads,\
    stored_rows == 0 [$stored_none getName], not read_landing [$landing_inverse getName],\
    not reset_q [$reset_inverse getName]"

# SPARE GROUPS
# The held flag is made in the group nearest the store staging, and the
# slot term and both registers in the group nearest issue. Each group
# is the one with the least wire, by Manhattan distance from its centre, to
# its pins. Pins on the issue path count twice.
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

array set group_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_(\w+)_\d+$} [$inst getName] -> group cell] && $cell ne "tie"} {
        lappend group_cells($group) $inst
    }
}

# A spare gate is free while every input is on one of its group's tie nets,
# and a spare flop while its data input is.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_*_lo [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_group {cells targets} {
    global group_cells
    set best_cost {}
    foreach group [lsort [array names group_cells]] {
        set free {}
        foreach inst $group_cells($group) {
            if {[spare_free $inst]} {
                dict lappend free [regsub {x\d.*$} [[$inst getMaster] getName] {}] $inst
            }
        }
        set enough 1
        dict for {kind count} $cells {
            if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
                set enough 0
            }
        }
        if {!$enough} continue
        set xs [lmap inst $group_cells($group) {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}}]
        set ys [lmap inst $group_cells($group) {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set cost 0
        foreach target $targets {
            lassign $target iterm weight
            lassign [pin_xy $iterm] px py
            set cost [expr {$cost + $weight * (abs($px - $x) + abs($py - $y))}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $group $free $x $y $cost]
        }
    }
    if {$best_cost eq ""} {
        error "ECO: no spare group has the cells [dict keys $cells]"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $best group free x y cost
    puts [format "ECO group: %s at (%.1f, %.1f) um, weighted wire %.1f um" $group \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$cost / $dbu}]]
    return [list $group $free]
}

set issue_targets [list [list [$slot_free getFirstOutput] $eco2(late_weight)] [list [$reset_inverse getFirstOutput] 1]]
foreach iterm $slot_loads {
    lappend issue_targets [list $iterm $eco2(late_weight)]
}
lassign [nearest_group $eco2(issue_cells) $issue_targets] issue_group issue_free
set store_targets [list [list [$stored_none getFirstOutput] 1] [list [$landing_inverse getFirstOutput] 1]]
lassign [nearest_group $eco2(store_cells) $store_targets] store_group store_free

proc take {free_name kind} {
    upvar $free_name free
    global used
    set list [dict get $free $kind]
    if {![llength $list]} {
        error "ECO: no free $kind left"
    }
    set inst [lindex $list 0]
    dict set free $kind [lrange $list 1 end]
    lappend used $inst
    return $inst
}
set used {}
if {$store_group eq $issue_group} {
    set held_nand [take issue_free NAND2]
} else {
    set held_nand [take store_free NAND2]
}
set slot_gate [take issue_free AO22]
set parity_inverter [take issue_free INV]
set parity_nor [take issue_free NOR2]
set parity_flop [take issue_free SDFH]
set held_flop [take issue_free SDFH]

# The spare flops keep their clocks, scan enables and chains. Their QN nets
# become the inverses of the parity and of the registered flag.
set parity_inverse [pin_net $parity_flop QN]
set held_inverse [pin_net $held_flop QN]
foreach flop [list $parity_flop $held_flop] {
    puts "ECO register: [$flop getName] on [[pin_net $flop CLK] getName], chain net [[pin_net $flop QN] getName]"
}

# WIRES
# A net that lost pins keeps its wires but for the branches that only led
# to those pins, so that wires on the held layers stay where they are. The
# router adds the branches to the new pins, on the lower layers.
proc wire_items {net} {
    set items {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $items
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer {}
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            if {[$decoder getWireType] ne "ROUTED"} {
                error "ECO: [$net getName] has a [$decoder getWireType] path"
            }
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {[llength $previous] && $previous ne $point} {
                lappend items [list wire $layer {*}$previous {*}$point]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend items [list rect $layer {*}$previous {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set top [[$decoder getLayer] getName]
            lappend items [list via $layer {*}$previous [[$decoder getTechVia] getName] $top]
            set layer $top
        } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
            error "ECO: [$net getName] has a wire element of kind $op that the change cannot keep"
        }
    }
    return $items
}

proc item_ends {item} {
    if {[lindex $item 0] eq "wire"} {
        lassign $item - layer x1 y1 x2 y2
        return [list "$layer $x1 $y1" "$layer $x2 $y2"]
    }
    if {[lindex $item 0] eq "rect"} {
        lassign $item - layer x y
        return [list "$layer $x $y"]
    }
    lassign $item - bottom x y name top
    return [list "$bottom $x $y" "$top $x $y"]
}

proc on_wire {item node} {
    lassign $item kind layer x1 y1 x2 y2
    lassign $node node_layer x y
    if {$kind ne "wire" || $node_layer ne $layer} {
        return 0
    }
    return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc trim_wire {net kept_iterms} {
    set items [wire_items $net]
    set pin_nodes {}
    foreach iterm $kept_iterms {
        set box [$iterm getBBox]
        foreach item $items {
            foreach node [item_ends $item] {
                lassign $node layer x y
                if {$layer eq "M1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set pin_nodes $node 1
                }
            }
        }
    }
    set removed 0
    set pruned 1
    while {$pruned} {
        set pruned 0
        set kept {}
        foreach item $items {
            set dangling 0
            foreach node [item_ends $item] {
                if {[dict exists $pin_nodes $node]} continue
                set touched 0
                foreach other $items {
                    if {$other eq $item} continue
                    if {$node in [item_ends $other] || [on_wire $other $node]} {
                        set touched 1
                        break
                    }
                }
                if {!$touched} {
                    set dangling 1
                }
            }
            set inner 0
            foreach other $items {
                if {$other eq $item} continue
                foreach node [item_ends $other] {
                    if {[on_wire $item $node] && $node ni [item_ends $item]} {
                        set inner 1
                    }
                }
            }
            if {$dangling && !$inner} {
                incr removed
                set pruned 1
            } else {
                lappend kept $item
            }
        }
        set items $kept
    }

    encode_wire $net $items
    puts "ECO wires: [$net getName] keeps [llength $items] shapes and loses $removed"
    return $items
}

proc encode_wire {net items} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        if {[lindex $item 0] eq "wire"} {
            lassign $item - layer x1 y1 x2 y2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x1 $y1
            $encoder addPoint $x2 $y2
        } elseif {[lindex $item 0] eq "rect"} {
            lassign $item - layer x y dx1 dy1 dx2 dy2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect $dx1 $dy1 $dx2 $dy2
        } else {
            lassign $item - bottom x y name top
            $encoder newPath [$tech findLayer $bottom] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia [$tech findVia $name]
        }
    }
    $encoder end
}

# The issue pins leave slot_free before the router starts to track the
# changes, so that it sees slot_free only gain the inverter's pin.
foreach iterm $slot_loads {
    $iterm disconnect
}
set slot_wire [trim_wire $slot_free [$slot_free getITerms]]

# EDITS
# The spares and their tie nets are dont-touch. That is lifted for the used
# cells only while their pins are moved.
global_route -start_incremental

set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_*_lo [$net getName]]} {
            lappend tie_nets $net
        }
    }
}
set tie_nets [lsort -unique $tie_nets]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
$parity_inverse setDoNotTouch 0
$held_inverse setDoNotTouch 0

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set held [new_net eco2_store_held]
set paced_slot_free [new_net eco2_paced_slot_free]
set parity [new_net eco2_store_parity]
set parity_next [new_net eco2_store_parity_next]

# rows in the SRAM or a read landing, registered beside issue
join_pin $held_nand A $stored_none
join_pin $held_nand B $landing_inverse
join_pin $held_nand Y $held
join_pin $held_flop D $held

# slot free, and no rows held at the last edge or the parity high
join_pin $slot_gate A1 $slot_free
join_pin $slot_gate A2 $held_inverse
join_pin $slot_gate B1 $slot_free
join_pin $slot_gate B2 $parity
join_pin $slot_gate Y $paced_slot_free
foreach iterm $slot_loads {
    set inst [$iterm getInst]
    join_pin $inst [[$iterm getMTerm] getName] $paced_slot_free
}

# the parity toggles out of reset and is low through it
join_pin $parity_inverter A $parity_inverse
join_pin $parity_inverter Y $parity
join_pin $parity_nor A $parity
join_pin $parity_nor B $reset_inverse
join_pin $parity_nor Y $parity_next
join_pin $parity_flop D $parity_next

foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
$parity_inverse setDoNotTouch 1
$held_inverse setDoNotTouch 1

# ROUTING
# The used spares' tie nets lie within their group, below M5, and are
# routed anew.
set trimmed [list $slot_free]
foreach net $tie_nets {
    odb::dbWire_destroy [$net getWire]
}
set new_nets [concat [list $held $paced_slot_free $parity $parity_next] $tie_nets]
set branched [list $stored_none $landing_inverse $reset_inverse $parity_inverse $held_inverse]
route_on_layers $eco2(layers) [concat $new_nets $branched]
global_route -end_incremental

# The global router drops the wires of every net that it routed again.
# slot_free's kept wires are put back, so the router only adds its branch.
encode_wire $slot_free $slot_wire

# The router may move a routed net's wires to make way for the new ones,
# also on the held layers. While the new wires are routed, every routed net
# near the change holds its wires as special wiring, which the router leaves
# alone, and gets them back as they were afterwards. Clock nets, whose
# wires keep a non-default rule, are only checked.
set touched [concat $trimmed $new_nets $branched]
set window_boxes {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        lappend window_boxes [[$iterm getInst] getBBox]
    }
}
set margin [expr {int($eco2(keep_margin) * [$block getDbUnitsPerMicron])}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $window_boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $window_boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $window_boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $window_boxes {$box yMax}]] + $margin}]
# Wires with a non-default rule are not decoded, and are compared by
# their length, shape count and extent alone.
proc wire_print {net} {
    if {![catch {wire_items $net} items]} {
        return [list items $items]
    }
    set wire [$net getWire]
    set box [$wire getBBox]
    return [list print [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set near {}
foreach net [$block getNets] {
    if {$net in $touched || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    dict set near $net [wire_print $net]
}
puts "ECO routing: [dict size $near] routed nets near the change"

proc protect {net items} {
    set tech [ord::get_db_tech]
    odb::dbWire_destroy [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        lassign $item kind layer
        if {$kind eq "via"} {
            lassign $item - bottom x y name
            odb::dbSBox_create $swire [$tech findVia $name] $x $y STRIPE
            continue
        }
        set metal [$tech findLayer $layer]
        if {$kind eq "rect"} {
            lassign $item - - x y dx1 dy1 dx2 dy2
            odb::dbSBox_create $swire $metal [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] STRIPE
            continue
        }
        lassign $item - - xa ya xb yb
        set half [expr {[$metal getWidth] / 2}]
        odb::dbSBox_create $swire $metal [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
            [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}] STRIPE
    }
    $net setSpecial
}

foreach {net print} $near {
    if {[lindex $print 0] eq "items"} {
        protect $net [lindex $print 1]
    }
}
detailed_route -output_drc $build/change_drc.rpt -verbose 1
foreach {net print} $near {
    if {[lindex $print 0] eq "items"} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        encode_wire $net [lindex $print 1]
    }
}
set moved {}
foreach {net print} $near {
    if {[wire_print $net] ne $print} {
        lappend moved [$net getName]
    }
}
if {[llength $moved]} {
    error "ECO: the router moved the wires of [llength $moved] nets near the change: [lrange $moved 0 9]"
}
check_antennas -report_file $build/change_antennas.rpt

# RECORD
set record [open $build/change.txt w]
puts $record "group $issue_group"
if {$store_group ne $issue_group} {
    puts $record "group $store_group"
}
foreach inst $used {
    puts $record "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach flop [list $parity_flop $held_flop] {
    puts $record "register [$flop getName] clock [[pin_net $flop CLK] getName]"
}
foreach iterm $slot_loads {
    puts $record "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$slot_free getName] -> [$paced_slot_free getName]"
}
foreach net $trimmed {
    puts $record "trimmed [$net getName]"
}
foreach net $new_nets {
    puts $record "rerouted [$net getName]"
}
foreach net $branched {
    puts $record "branched [$net getName]"
}
close $record

write_db $build/change.odb
write_def $build/change.def
