# Release 1.4's load staging change on release 1.3's final top, in metal
# only: the read turn term and its register are made of one spare group's
# cells, and only the nets whose pins change are routed.
source flow/common/read.tcl
source flow/top/settings.tcl
source flow/eco1/settings.tcl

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

# Instances on a net whose pin matches pattern, of a master that matches.
proc loads_of {net master_pattern pin_pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]]
            && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -unique $found]
}

proc only_one {what items} {
    if {[llength $items] != 1} {
        error "ECO: expected one $what, found [llength $items]"
    }
    return [lindex $items 0]
}

# INPUT NETS
# Each is found from the named registers of the load staging. The flops
# hold their register's value and show its inverse on QN.
set stage u_load_stage
set ready_flop [find_inst "$stage.ld_ready\$_SDFF_PP0_"]
# ld_ready's data comes from an OA331, through buffers, whose C1 input ANDs
# the reset term into the 64-row compare. The read turn joins the reset term
# there, off the late path from ld_valid.
set data_gate [[[pin_net $ready_flop D] getFirstOutput] getInst]
while {[string match BUF* [[$data_gate getMaster] getName]]} {
    set data_gate [[[pin_net $data_gate A] getFirstOutput] getInst]
}
if {![string match OA331* [[$data_gate getMaster] getName]]} {
    error "ECO: ld_ready's data comes from [[$data_gate getMaster] getName], not from an OA331"
}
set reset_term [pin_net $data_gate C1]
set landing_inverse [pin_net [find_inst "$stage.read_landing\$_DFF_P_"] QN]

# Rows in the SRAM: the AND of every stored_rows bit's inverse, and the
# inverter behind it.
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
set all_zero [only_one "AND of every stored_rows bit" $all_zero]
set stored_none [pin_net $all_zero Y]
set stored_any [pin_net [only_one "inverter of stored_rows == 0" [loads_of $stored_none INV* A]] Y]

# Head register free: the AO32 that ORs the issue's pop decision with the
# head register's QN on both its B inputs, and its inverter.
set head_inverse [pin_net [find_inst "$stage.head_valid\$_DFF_P_"] QN]
set free_cells [lmap inst [loads_of $head_inverse AO32* B1] {
    expr {[[$inst findITerm B2] getNet] eq $head_inverse ? $inst : [continue]}
}]
set head_free [pin_net [only_one "head-free AO32" $free_cells] Y]
set head_busy [pin_net [only_one "inverter of head free" [loads_of $head_free INV* A]] Y]

# ld_ready's inverse on its flop's QN, and input_valid from the inverter of
# its flop's QN.
set ready_inverse [pin_net $ready_flop QN]
set input_inverse [pin_net [find_inst "$stage.input_valid\$_SDFF_PP0_"] QN]
set input_valid [pin_net [only_one "inverter of input_valid" [loads_of $input_inverse INV* A]] Y]

puts "ECO inputs: reset term [$reset_term getName] of [$data_gate getName], stored_any [$stored_any getName],\
    not read_landing [$landing_inverse getName], not head_free [$head_busy getName],\
    not ld_ready [$ready_inverse getName], input_valid [$input_valid getName]"

# SPARE GROUP
# The group with the least wire, by Manhattan distance from its centre, to
# the input nets' drivers and to ld_ready's data pin. Pins on the late path
# through head_free count twice.
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set targets [list \
    [list [$head_busy getFirstOutput] $eco1(late_weight)] \
    [list [$reset_term getFirstOutput] 1] \
    [list [$data_gate findITerm C1] $eco1(late_weight)] \
    [list [$stored_any getFirstOutput] 1] \
    [list [$landing_inverse getFirstOutput] 1] \
    [list [$ready_inverse getFirstOutput] 1] \
    [list [$input_valid getFirstOutput] 1]]

array set group_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_(\w+)_\d+$} [$inst getName] -> group cell] && $cell ne "tie"} {
        lappend group_cells($group) $inst
    }
}

# A spare is free while every input is still on one of its group's tie nets.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie_*_lo [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

set best_cost {}
foreach group [array names group_cells] {
    set free {}
    foreach inst $group_cells($group) {
        if {[spare_free $inst]} {
            dict lappend free [regsub {x\d.*$} [[$inst getMaster] getName] {}] $inst
        }
    }
    set enough 1
    dict for {kind count} $eco1(cells) {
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
        set best_group $group
        set best_free $free
        set best_xy [list $x $y]
    }
}
if {$best_cost eq ""} {
    error "ECO: no spare group has the cells that the change needs"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "ECO group: %s at (%.1f, %.1f) um, weighted wire %.1f um" $best_group \
    [expr {[lindex $best_xy 0] / $dbu}] [expr {[lindex $best_xy 1] / $dbu}] [expr {$best_cost / $dbu}]]

proc take {kind} {
    global best_free used
    set list [dict get $best_free $kind]
    set inst [lindex $list 0]
    dict set best_free $kind [lrange $list 1 end]
    lappend used $inst
    return $inst
}
set used {}
set landing_nand [take NAND2]
set free_nor [take NOR2]
set last_nand [take NAND2]
set turn_gate [take AOI21]
set turn_inverter [take INV]
set ready_gate [take AO22]
set last_flop [take DFFHQN]

# CLOCK LEAF
# The nearest leaf net of the ungated register tree, by its sinks.
lassign [pin_xy [$last_flop findITerm CLK]] fx fy
set leaf {}
foreach net [$block getNets] {
    if {![string match $eco1(leaf_pattern) [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lassign [pin_xy $iterm] px py
        set distance [expr {abs($px - $fx) + abs($py - $fy)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
}
puts [format "ECO clock: [$last_flop getName] on %s, nearest sink %.1f um" [$leaf getName] [expr {$leaf_distance / $dbu}]]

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

set waiting_n [new_net eco1_rows_waiting_n]
set waiting_free [new_net eco1_rows_waiting_head_free]
set last_n [new_net eco1_read_turn_open_n]
set turn [new_net eco1_read_turn]
set turn_n [new_net eco1_read_turn_n]
set ready_enable [new_net eco1_ld_ready_enable]
set last_q [new_net eco1_read_turn_last_n]

# rows waiting in the SRAM and none landing
join_pin $landing_nand A $stored_any
join_pin $landing_nand B $landing_inverse
join_pin $landing_nand Y $waiting_n

# and the head register free
join_pin $free_nor A $waiting_n
join_pin $free_nor B $head_busy
join_pin $free_nor Y $waiting_free

# and no read turn at the last edge
join_pin $last_nand A $waiting_free
join_pin $last_nand B $last_q
join_pin $last_nand Y $last_n

# and ld_ready high or the input register empty
join_pin $turn_gate A1 $ready_inverse
join_pin $turn_gate A2 $input_valid
join_pin $turn_gate B $last_n
join_pin $turn_gate Y $turn
join_pin $turn_inverter A $turn
join_pin $turn_inverter Y $turn_n

# the register of the last edge's turn
join_pin $last_flop D $turn
join_pin $last_flop CLK $leaf
join_pin $last_flop QN $last_q

# ld_ready's reset term, with the AO22's B pair left on the tie
join_pin $ready_gate A1 $reset_term
join_pin $ready_gate A2 $turn_n
join_pin $ready_gate Y $ready_enable
join_pin $data_gate C1 $ready_enable

foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# WIRES
# Nets that lost a pin lose their wires and are routed anew on the lower
# layers. Nets that only gained a pin keep their wires, and the router adds
# the branch.
set rerouted [concat [list $reset_term] $tie_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set new_nets [list $waiting_n $waiting_free $last_n $turn $turn_n $ready_enable $last_q]
route_on_layers $eco1(layers) [concat $rerouted $new_nets]
global_route -end_incremental
detailed_route -output_drc $build/change_drc.rpt -verbose 1
check_antennas -report_file $build/change_antennas.rpt

# RECORD
set record [open $build/change.txt w]
puts $record "group $best_group"
foreach inst $used {
    puts $record "spare [$inst getName] [[$inst getMaster] getName]"
}
puts $record "leaf [$leaf getName]"
foreach net [concat $rerouted $new_nets] {
    puts $record "rerouted [$net getName]"
}
foreach net [list $stored_any $landing_inverse $head_busy $ready_inverse $input_valid $leaf] {
    puts $record "branched [$net getName]"
}
close $record

write_db $build/change.odb
write_def $build/change.def
