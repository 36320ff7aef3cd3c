# Holds a level's last layout to what every landing needs: every endpoint
# constrained, every constraint matching an object, legal macros, every
# supply pin connected, every net routed, no router violation and no negative
# slack that the pending list does not name.
# Run in OpenROAD from the repository's root with LEVEL, STAGE, BUILD_DIR,
# MACRO_LEFS, MACRO_LIBS_SLOW, MACRO_LIBS_FAST and SDC_FILE in the environment.

source flow/common/kit.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set build $::env(BUILD_DIR)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc pending {key} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set file [open signoff/pending]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        set row [string trim $row]
        if {$row eq "" || [string index $row 0] eq "#"} continue
        set pattern [lindex [split $row] 0]
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

# VIEWS
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    set upper [string toupper $corner]
    foreach lib [concat $kit(libs,$kit(corner,$corner)) $::env(MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}
set def $build/$stage.def
if {![file exists $def]} {
    fail "$level: no layout $def"
    exit 1
}
read_def $def

# CONSTRAINTS
# Every warning while the constraints are read is taken as an object that a
# constraint names and the layout lacks. Before the tree, clocks are ideal.
set routed [expr {![info exists ::env(ROUTED)] || $::env(ROUTED)}]
set ::clock_tree_built $routed
set log [open $build/check_flow_sdc.log w]
with_output_to_variable sdc_output {
    foreach sdc $::env(SDC_FILE) {
        read_sdc $sdc
    }
}
puts $log $sdc_output
close $log
foreach line [split $sdc_output "\n"] {
    if {[regexp {(?i)warning|error} $line]} {
        fail "$level constraints: $line"
    }
}
if {$routed} {
    set_propagated_clock [all_clocks]
}

with_output_to_variable setup_output {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set unconstrained [regexp -all -line {^\s*\S} $setup_output]
if {$unconstrained > 0} {
    fail "$level: check_setup reports $unconstrained lines, in $build/check_flow_setup.txt"
}
set file [open $build/check_flow_setup.txt w]
puts $file $setup_output
close $file

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} {
        fail "$level: macro [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$level: macro [$inst getName] lies outside the die"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "$level: check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            fail "$level: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ROUTING
# A level that does not route yet is checked through its placement, and says
# so: its routing and extracted slack are not judged.
if {!$routed} {
    puts "NOT RUN $level $stage: routing checks, since the level is not routed yet"
}
set unrouted 0
foreach net [expr {$routed ? [$block getNets] : {}}] {
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "unrouted net [$net getName]"
        }
    }
}
if {$unrouted > 0} {
    fail "$level: $unrouted nets are not routed"
}
set drc_report $build/${stage}_drc.rpt
if {!$routed} {
} elseif {![file exists $drc_report]} {
    fail "$level: no router report $drc_report"
} else {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$violations > 0 && ![pending "$level:routing*"]} {
        fail "$level: $violations router violations in $drc_report"
    }
}

# SLACK
set spef $build/$stage.spef
if {!$routed} {
    source $kit(platform)/setRC.tcl
    estimate_parasitics -placement
}
if {$routed && ![file exists $spef]} {
    fail "$level: no parasitics $spef"
} else {
    if {$routed} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        # Port budgets count from the register nearest the mean clock
        # arrival, which is picked as the constraints are read. Read before
        # the parasitics, the top's pick lay 45 ps before the mean at FF and
        # gave a false input hold miss, so they are read again here, as the
        # flow and sign-off read them.
        foreach sdc $::env(SDC_FILE) {
            read_sdc $sdc
        }
        set_propagated_clock [all_clocks]
    }
    foreach {kind direction} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $direction]]
        puts [format "%s %s worst slack %.1f ps" $level $kind $slack]
        if {$slack < 0 && ![pending "$level:slack*"]} {
            fail [format "%s: %s slack %.1f ps" $level $kind $slack]
        }
    }
}

if {[llength $failures] > 0} {
    puts "FAIL $level $stage: [llength $failures] problems"
    exit 1
}
puts "PASS $level $stage: constrained, legal, connected, routed and timed"
exit 0
