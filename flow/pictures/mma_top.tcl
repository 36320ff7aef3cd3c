source flow/common/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# UNITS
# Cells are coloured by the unit that their name begins with, in the
# viewer's highlight groups, whose colours the legend repeats. Buffers,
# the clock tree and hold repair stay grey.
set groups {
    0 #00ff00 broadcast         {u_broadcast.* u_issue.bc_*}
    1 #ffff00 {row mux}         {u_row_mux.*}
    2 #00ffff {pin registers}   {u_op_queue.input_* u_load_stage.input_* u_store_stage.ro_*}
    3 #ff00ff queue             {u_op_queue.*}
    4 #ff0000 staging           {u_load_stage.* u_store_stage.*}
    5 #00a000 {issue and status} {u_issue.* u_status.* u_reset_tree.*}
}

# Each memory is named by its wrapper's instance, so u_op_queue.u_col_w.u_macro
# shows as col_w.
proc label_memories {size} {
    set block [ord::get_db_block]
    set unit [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::env(BOXES)} continue
        regexp {([^.]+)\.[^.]+$} [$inst getName] -> owner
        regsub {^u_} $owner {} owner
        regsub {_(sram|file)$} $owner {} owner
        set box [$inst getBBox]
        set fitted [expr {[$box getDX] < 15 * $unit ? round(0.7 * $size) : $size}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        add_label -position [list $x $y] -anchor center -size $fitted -color black $owner
    }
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
    # Supply nets are hidden on every layer, and the supply layers above
    # the tiles' M5 straps with them.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {V7 M8 V8 M9 V9 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    gui::set_display_controls "Layers/M5" color "#3c4a66"
    gui::set_display_controls "Layers/M7" color "#e0c060"

    # UNITS
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach {group color label patterns} $::groups {
            if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} {
                gui::highlight_inst $name $group
                break
            }
        }
    }

    # TILES AND MEMORIES
    set south $height
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BOXES)} continue
        set box [$inst getBBox]
        set south [expr {min($south, [$box yMin] / double($unit))}]
        add_label -position [list 6 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]] -anchor "left center" \
            -size [expr {round(1.3 * $text)}] -color white [$inst getName]
    }
    label_memories [expr {round(1.1 * $text)}]

    # PIN LANES
    # Lane j holds bits 32j to 32j+31 of the wide buses and their predicate
    # bits. The other signal pins sit between lanes 3 and 4.
    set control {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        if {[regexp {^(op_col|op_row|ld_data|ro_data|op_col_pred|op_row_pred)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
            set lane [expr {$bus in {op_col_pred op_row_pred} ? $bit / 4 : $bit / 32}]
            lappend lanes($lane) [$box xMin] [$box xMax]
        } else {
            lappend control [$box xMin] [$box xMax]
        }
    }
    foreach lane [lsort -integer [array names lanes]] {
        set x [expr {([tcl::mathfunc::min {*}$lanes($lane)] + [tcl::mathfunc::max {*}$lanes($lane)]) / 2.0 / $unit}]
        add_label -position [list $x [expr {-$markers - 10 * $pixel}]] -anchor center -size $text -color white "lane $lane"
    }
    set x [expr {([tcl::mathfunc::min {*}$control] + [tcl::mathfunc::max {*}$control]) / 2.0 / $unit}]
    add_label -position [list $x [expr {-$markers - 10 * $pixel}]] -anchor center -size $text -color white "control"

    # LEGEND
    set x 0
    foreach {group color label patterns} $::groups {
        add_label -position [list $x [expr {-$markers - 28 * $pixel}]] -anchor "left center" -size $text -color $color $label
        set x [expr {$x + (4 + [string length $label]) * $character}]
    }
    add_label -position [list $width [expr {-$markers - 28 * $pixel}]] -anchor "right center" -size $text -color white \
        [format "%g x %g um" $width $height]

    set area [list -2 [expr {-$markers - 38 * $pixel}] [expr {$width + 2}] [expr {$height + 2}]]
    save_image -area $area -width [expr {$::env(WIDTH) * $scale}] $::env(BUILD_DIR)/$::env(STAGE)_full.png

    # SOUTH REGION DENSITY
    # Standard cells only, without taps and fill, in 2 um bins. Memories
    # count as full. The picture is half as wide again as the layout's,
    # since the legend keeps its own size.
    gui::clear_highlights -1
    gui::clear_labels
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    label_memories 16
    save_image -area [list 0 0 $width $south] -width [expr {3 * $::env(WIDTH) / 2}] \
        $::env(BUILD_DIR)/$::env(STAGE)_south_density.png

    # SPARE GROUPS
    # The south region with the spare cells alone, in yellow, each group
    # named beside it.
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::clear_labels
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(r\d+c\d+)_} $name -> group]} continue
        gui::highlight_inst $name 1
        incr count
        set box [$inst getBBox]
        lappend groups_x($group) [expr {[$box xMin] / double($unit)}]
        lappend groups_y($group) [expr {[$box yMax] / double($unit)}]
    }
    foreach group [array names groups_x] {
        set x [tcl::mathfunc::min {*}$groups_x($group)]
        set y [tcl::mathfunc::max {*}$groups_y($group)]
        add_label -position [list $x [expr {$y + 0.5}]] -anchor "bottom left" -size 11 -color white $group
    }
    label_memories 16
    add_label -position [list 1 [expr {$south - 1}]] -anchor "top left" -size 14 -color #ffff00 \
        "spare cells ($count) in [array size groups_x] groups"
    save_image -area [list 0 0 $width $south] -width [expr {3 * $::env(WIDTH) / 2}] \
        $::env(BUILD_DIR)/$::env(STAGE)_south_spares.png

    # CLOCK GATES
    # The memories' gates, each beside its macro's clock pin, in yellow, and
    # the tiles' gate or gates, in green.
    gui::clear_highlights -1
    gui::clear_labels
    set gates 0
    set tile_gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set box [$inst getBBox]
        set x [expr {[$box xMax] / double($unit) + 0.5}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} continue
            if {[string match clock_riser_* [[$iterm getInst] getName]] \
                || [string match clock_tile_* [[$iterm getInst] getName]]} {
                gui::highlight_inst [$inst getName] 0
                add_label -position [list $x [expr {$y + 1}]] -anchor "bottom left" -size 14 -color #00ff00 "tiles' gate"
                incr tile_gates
            } elseif {[$master isBlock] && [$master getName] in $::env(BOXES)} {
                gui::highlight_inst [$inst getName] 0
                add_label -position [list [expr {$x - 1.5}] [expr {$y + 1}]] -anchor "bottom left" -size 11 \
                    -color #00ff00 [string map {u_tile ""} [[$iterm getInst] getName]]
                incr tile_gates
            } elseif {[$master isBlock] && [$master getName] ni $::env(BOXES)} {
                gui::highlight_inst [$inst getName] 1
                set pin [[$iterm getMTerm] getName]
                add_label -position [list $x $y] -anchor [expr {$pin eq "rclk" ? "top left" : "bottom left"}] \
                    -size 11 -color #ffff00 $pin
            } else {
                continue
            }
            incr gates
            break
        }
    }
    label_memories 16
    add_label -position [list 1 [expr {$south - 1}]] -anchor "top left" -size 14 -color #ffff00 \
        [expr {$tile_gates > 1 ? "memory clock gates and the tiles' gates ($gates)" : "memory clock gates and the tiles' gate ($gates)"}]
    save_image -area [list 0 0 $width $south] -width [expr {3 * $::env(WIDTH) / 2}] \
        $::env(BUILD_DIR)/$::env(STAGE)_south_gates.png
}

gui::show draw false
