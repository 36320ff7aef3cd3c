# Netlist of a layout from its DEF, for the project's simulations, and on
# request its parasitics as placement estimates them, for flat timing before
# the layout is routed. Cells with no signal pin (taps, fill, decap) are left
# out of the netlist.

source flow/common/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# ESTIMATED PARASITICS
if {[info exists ::env(SPEF)]} {
    foreach lib [concat $kit(libs,SS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
    source $kit(platform)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
}

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
