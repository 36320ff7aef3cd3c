# A picture of a layout from its DEF, in OpenROAD's viewer without a screen.

source flow/common/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# AREA, in um, draws a part of the layout alone.
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) {*}$area -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
