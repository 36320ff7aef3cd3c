source flow/common/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# CHANGE
# The change's record names its spares and the nets whose wiring changed.
set spares {}
set nets {}
set record [open $::env(BUILD_DIR)/change.txt]
foreach line [split [read $record] "\n"] {
    switch -- [lindex $line 0] {
        spare { lappend spares [lindex $line 1] }
        rerouted - branched - trimmed { lappend nets [lindex $line 1] }
    }
}
close $record

proc draw {} {
    global spares nets
    set block [ord::get_db_block]
    set unit [$block getDefUnits]

    # The window holds the used spares, with 12 um around them, where most
    # of the new wiring lies.
    set xs {}
    set ys {}
    foreach name $spares {
        set box [[$block findInst $name] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {12 * $unit}]
    set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($unit)}] \
        [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($unit)}] \
        [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($unit)}] \
        [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($unit)}]]

    # LAYERS
    # Supply nets and the layers above the change's M4 are hidden.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # The used spares in one colour and the changed nets in another.
    foreach name $spares {
        gui::highlight_inst $name 0
    }
    foreach name $nets {
        gui::highlight_net $name 1
    }
    add_label -position [list [expr {[lindex $area 0] + 0.5}] [expr {[lindex $area 3] - 0.5}]] \
        -anchor "top left" -size 14 -color #ffff00 \
        "[llength $spares] used spares (green), [llength $nets] changed nets (yellow)"
    save_image -area $area -width $::env(WIDTH) $::env(BUILD_DIR)/change.png
}

gui::show draw false
