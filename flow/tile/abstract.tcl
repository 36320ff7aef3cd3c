# Views of the tile for the block: its LEF and one corner's timing model,
# in a session with that corner alone. The model comes from the routed
# database with its extracted wires and propagated clocks, and from
# constraints without the driving cell on the inputs, which would else count
# into every arc.

source flow/common/read.tcl
source $::env(LEVEL_SETTINGS)

read_db $build/final.odb
read_spef $build/final.spef
set timing_view 1
set ::clock_tree_built 1
read_sdc $tile(sdc)
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name $tile(top)_$corner $build/$tile(top)_$corner.lib

# The LEF blocks M1 to M5 over the whole tile. Its pins are the signal pins
# on M5 along the south edge and the M5 power straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$tile(top).lef
}
