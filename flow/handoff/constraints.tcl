source flow/common/read.tcl

read_db $build/final.odb
read_spef $build/final.spef

# The port delays count from the register nearest the mean clock arrival at
# every corner of the session, which the written file names as their
# reference pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(VIEW)

# The writer ties each driving cell to a library of the first corner, which a
# session at another corner does not have, so the cell is left to be found
# by its name.
set stream [open $::env(VIEW)]
set text [read $stream]
close $stream
regsub -all {set_driving_cell -library \S+} $text set_driving_cell text
set stream [open $::env(VIEW) w]
puts -nonewline $stream $text
close $stream
