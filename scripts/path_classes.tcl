package require json
source flow/common/kit.tcl
suppress_msg 1212

set level $::env(LEVEL)
# The derivative's levels take release 3.0's constraints and classes.
set base [regsub {_l16$} $level {}]
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set mode $::env(MODE)
# max for setup, min for hold
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set sdc constraints/$base/$mode.sdc

proc fail {message} {
    puts "PATH CLASSES ERROR $message"
    exit 1
}

# SIGN-OFF RUN
# The run's record lists what it read with each file's hash. A Liberty view
# or the mode's SDC that changed since would give other paths than the run
# timed. A view may be a copy, found by its file name.
set record $run/report.json
foreach file [concat $record $run/layout/final.v $run/parasitics/$corner.spef $sdc $::env(MACRO_LIBS)] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
set report [json::json2dict [read [set channel [open $record]]][close $channel]]
set inputs [dict get $report inputs]
foreach file [concat $sdc $::env(MACRO_LIBS)] {
    dict for {listed hash} $inputs {
        if {[file tail $listed] eq [file tail $file] && [lindex [exec sha256sum $file] 0] ne $hash} {
            fail "$file differs from the $listed that the sign-off run in $run read"
        }
    }
}

# LIBRARIES
# Sign-off keeps its own copy of each kit library that it mends, under its
# run's liberty folder. The copy is read in place of the kit's.
foreach lib [concat $kit(libs,$corner) $::env(MACRO_LIBS)] {
    if {[file exists $run/liberty$lib]} {
        set lib $run/liberty$lib
    }
    read_liberty $lib
}

# The SDC's own variables stay inside this proc, clear of the script's.
proc read_constraints {file} {
    source $file
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The SDC is read as after the clock tree, so that the port budgets count
# from the mean clock arrival, and the parasitics are read again after it,
# as sign-off does, since the delays that the port budgets asked for while
# the SDC was read are kept otherwise.
read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $run/parasitics/$corner.spef

# CLASSES
# Each class is a name, the objects its paths start from and the objects
# they end at, as commands. An empty side takes every path. A side that
# matches nothing, or a class without a constrained path, stops the report.
# At the top, u_tile7 is the tile farthest from the broadcast registers,
# at the top of the stack. Memories are the macros inside their wrappers.
# Their write class starts at registers, since ro_ready reaches the store
# memory's enable and has a class of its own.
set classes(mma_tile) {
    {T0 to T1}               {get_cells t0_*}           {get_pins t1_*/D}
    {T1 operands to T2}      {get_cells t1_*}           {get_pins t2_*/D}
    {T2 products to T3}      {get_cells t2_*}           {get_pins t3_*/D}
    {accumulate loop (T4)}   {}                         {get_pins u_accumulator.g_row*.row_value*/D}
    {loop, row to row}       {get_cells u_accumulator.g_row*.row_value*} {get_pins u_accumulator.g_row*.row_value*/D}
    {input ports}            {all_inputs -no_clocks}    {}
    {output ports}           {}                         {all_outputs}
    {any path}               {}                         {}
}
set classes(mma_top) {
    {broadcast to u_tile7}   {}                         {get_pins u_tile7/bc_*}
    {broadcast to any tile}  {}                         {get_pins u_tile*/bc_*}
    {row-read mux}           {}                         {get_pins u_row_mux.row_*/D}
    {SRAM read}              {get_cells *.u_macro}      {}
    {SRAM write}             {all_registers}            {get_cells *.u_macro}
    {ro_ready enables}       {get_ports ro_ready}       {}
    {gates on input pins}    {get_ports {op_valid ld_valid}} {get_pins *.u_input_gate.u_icg_leaf_*/ENA}
    {memory clock gates}     {}                         {get_pins {u_op_queue.g_sram_clock*.u_gate.u_icg/ENA
                                                         u_op_queue.u_*_write_gate.u_icg/ENA
                                                         u_op_queue.u_*_read_gate.u_icg/ENA
                                                         *.u_sram_gate.u_icg/ENA}}
    {tiles' clock gate}      {}                         {tile_gate_enables}
    {input ports}            {input_ports}              {}
    {output ports}           {}                         {all_outputs}
    {any path}               {}                         {}
}

# The enable pins of the tiles' gates: the one gate of release 3.0, or the
# derivative's copy of it for each tile.
proc tile_gate_enables {} {
    set pins {}
    foreach cell [get_cells -regexp {.*tile_gate.*\.u_icg}] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "ENA"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Inputs registered at the pins, without ro_ready and the clock.
proc input_ports {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "ro_ready"} {
            lappend ports $port
        }
    }
    return $ports
}

# Cells on the data path between the launching and the capturing element,
# and how many of them are buffers or inverters.
proc depth {end} {
    set start [get_property $end startpoint]
    set ends [list [[$end pin] instance]]
    if {![$start is_top_level_port]} {
        lappend ends [$start instance]
    }
    set cells {}
    foreach pin [[$end path] pins] {
        if {$pin eq $start} break
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {$instance ni $ends && $instance ni $cells} {
            lappend cells $instance
        }
    }
    set buffers 0
    foreach instance $cells {
        set cell [$instance liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            incr buffers
        }
    }
    return [list [llength $cells] $buffers]
}

# REPORT
set rows {}
foreach {name from to} $classes($base) {
    set options {}
    set through_command [expr {[info exists through($name)] ? $through($name) : ""}]
    foreach {option command} [list -from $from -through $through_command -to $to] {
        if {$command eq ""} continue
        set objects [eval $command]
        if {![llength $objects]} {
            fail "class '$name': $option '$command' matches nothing"
        }
        lappend options $option $objects
    }
    set worst {}
    foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        fail "class '$name' has no constrained path"
    }
    lassign [depth $worst] cells buffers
    lappend rows [list $name [format %.1f [expr {[$worst slack] * 1e12}]] $cells $buffers \
        [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}

# The table is a simple reStructuredText table, readable as plain text.
set heading {Class {Slack (ps)} Cells Buffers Startpoint Endpoint}
set widths {}
for {set column 0} {$column < [llength $heading]} {incr column} {
    set width 0
    foreach row [concat [list $heading] $rows] {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {row widths} {
    set cells {}
    foreach value $row width $widths {
        lappend cells [format %-*s $width $value]
    }
    string trimright [join $cells "  "]
}

# The layout's DEF is the one in the run's own build folder, which is named
# after its configuration; a change's run also lists its start.
set definition unknown
foreach key [list build/$level/final.def build/[regsub {_1[56]50$} [dict get $report name] {}]/final.def] {
    if {[dict exists $inputs $key]} {
        set definition [string range [dict get $inputs $key] 0 11]
    }
}
set output [open $::env(REPORT) w]
set grade "1.45 GHz"
if {[info exists ::env(GRADE)]} {
    set grade [dict get {1450 "1.45 GHz" 1550 "1.55 GHz" 1650 "1.65 GHz"} $::env(GRADE)]
}
puts $output "$level, mode $mode at $corner, $grade[expr {$delay eq "min" ? ", hold" : ""}]"
puts $output ""
puts $output [format "Sign-off run %s (verdict %s, setup slack %.1f ps), final.def sha256 %s." $run \
    [dict get $report verdict] [expr {[dict get $report figures setup_slack_ns] * 1e3}] $definition]
puts $output ""
puts $output $rule
puts $output [line $heading $widths]
puts $output $rule
foreach row $rows {
    puts $output [line $row $widths]
}
puts $output $rule
close $output
puts "PATH CLASSES $level [llength $rows] classes in $::env(REPORT)"
