# Views of the tile for the block: its LEF and one corner's timing model,
# in a session with that corner alone.

source flow/common/read.tcl
source flow/tile/settings.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $build/$stage.odb
set timing_view 1
read_sdc $tile(sdc)
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name $tile(top)_$corner $build/$tile(top)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$tile(top).lef
}
