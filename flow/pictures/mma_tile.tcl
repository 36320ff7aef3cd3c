source flow/common/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# STAGES
# Registers are coloured by their pipeline stage in the viewer's highlight
# groups, whose colours the legend repeats. The logic between them, buffers
# and the clock tree stay grey.
set groups {
    0 #00ff00 {T0 inputs}       {t0_*}
    1 #ffff00 {T1 operands}     {t1_*}
    2 #00ffff {T2 products}     {t2_*}
    3 #ff00ff {T3 sums}         {t3_*}
    4 #ff0000 {T4 accumulator}  {u_accumulator.*}
    5 #00a000 {read register}   {rd_*}
}

proc draw {} {
    set block [ord::get_db_block]
    set unit [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($unit)}]
    set height [expr {[$die yMax] / double($unit)}]
    set scale $::env(SCALE)
    set text [expr {10 * $scale}]
    # Text below the die starts under the viewer's pin markers, which reach
    # about 2% of the die's width below it, and is spaced in pixels.
    set pixel [expr {($width + 4.0) / $::env(WIDTH)}]
    set markers [expr {0.02 * $width}]
    set character [expr {7.5 * $pixel}]

    # LAYERS
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    gui::set_display_controls "Layers/M5" color "#e0c060"

    # STAGES
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach {group color label patterns} $::groups {
            if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} {
                gui::highlight_inst [$inst getName] $group
                break
            }
        }
    }

    # COLUMN LANES
    # Column lane j takes bits 32j to 32j+31 of the column operand and of
    # the read data.
    foreach bterm [$block getBTerms] {
        if {![regexp {^(bc_col|rd_data)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
        set box [$bterm getBBox]
        lappend lanes([expr {$bit / 32}]) [$box xMin] [$box xMax]
    }
    foreach lane [lsort -integer [array names lanes]] {
        set x [expr {([tcl::mathfunc::min {*}$lanes($lane)] + [tcl::mathfunc::max {*}$lanes($lane)]) / 2.0 / $unit}]
        add_label -position [list $x [expr {-$markers - 10 * $pixel}]] -anchor center -size $text -color white "lane $lane"
    }

    # LEGEND
    set x 0
    foreach {group color label patterns} $::groups {
        add_label -position [list $x [expr {-$markers - 28 * $pixel}]] -anchor "left center" -size $text -color $color $label
        set x [expr {$x + (4 + [string length $label]) * $character}]
    }
    add_label -position [list $width [expr {-$markers - 28 * $pixel}]] -anchor "right center" -size $text -color white \
        [format "%g x %g um" $width $height]

    set area [list -2 [expr {-$markers - 38 * $pixel}] [expr {$width + 2}] [expr {$height + 1}]]
    save_image -area $area -width [expr {$::env(WIDTH) * $scale}] $::env(BUILD_DIR)/$::env(STAGE)_full.png

    # SPARE GROUPS
    # The same view with the spare cells alone, in yellow.
    gui::clear_highlights -1
    gui::clear_labels
    gui::set_display_controls "Instances/StdCells/*" visible false
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        gui::highlight_inst [$inst getName] 1
        incr count
    }
    foreach lane [lsort -integer [array names lanes]] {
        set x [expr {([tcl::mathfunc::min {*}$lanes($lane)] + [tcl::mathfunc::max {*}$lanes($lane)]) / 2.0 / $unit}]
        add_label -position [list $x [expr {-$markers - 10 * $pixel}]] -anchor center -size $text -color white "lane $lane"
    }
    add_label -position [list 0 [expr {-$markers - 28 * $pixel}]] -anchor "left center" -size $text -color #ffff00 \
        "spare cells ($count)"
    add_label -position [list $width [expr {-$markers - 28 * $pixel}]] -anchor "right center" -size $text -color white \
        [format "%g x %g um" $width $height]
    save_image -area $area -width [expr {$::env(WIDTH) * $scale}] $::env(BUILD_DIR)/$::env(STAGE)_spares_full.png
}

gui::show draw false
