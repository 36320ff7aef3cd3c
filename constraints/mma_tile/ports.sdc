# DRIVERS AND LOADS
# Outputs drive about 200 um of M7 to the row mux strip, with no repeater
# over the tile stack. The tile's timing views are written without the
# driving cell, which would else count into every arc of the view.
# The clock pin is driven by a riser buffer of the top's clock tree, as
# strong a cell as a port's driver may be.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
}
set_load 30 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# At the faster grades each maximum keeps the share of the period that it
# has at 1.45 GHz (plan, Timing budgets); the shift mode keeps the 1.45 GHz
# values, which its 10 ns period does not bind.
if {![info exists grade_scale]} {
    set grade_scale 1.0
}
set broadcast_max [expr {round(460 * $grade_scale)}]
set read_max [expr {round(440 * $grade_scale)}]
set scan_en_max [expr {round(700 * $grade_scale)}]
set scan_in_max [expr {round(400 * $grade_scale)}]
set scan_out_max [expr {round(410 * $grade_scale)}]

# BROADCAST INPUTS AND RESET
# The top takes about 210 ps from its broadcast register to the farthest
# tile: clock-to-output, the riser buffer, 200 um of M7 and vias. Each pin
# group's minimum delay is its shortest path at FF on the block's final
# layout, measured against the tile's mean register clock, less 5 ps for the
# tree's skew between the levels, rounded down to 5 ps and held to 30 ps
# (plan, Timing budgets). A zero would ask for about 40 ps of hold delay on
# every input.
set broadcast [get_ports {bc_* rst_n}]
set_input_delay {*}$outside -max $broadcast_max $broadcast
set_input_delay {*}$outside -min 30 $broadcast
set_input_delay {*}$outside -min 25 [get_ports {bc_row[*] rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {bc_rows[*] bc_valid}]

# READ OUTPUTS
set read [get_ports {rd_*}]
set_output_delay {*}$outside -max $read_max $read
set_output_delay {*}$outside -min 0 $read

# SCAN
set_input_delay {*}$outside -max $scan_en_max [get_ports scan_en]
# Its minimum follows the broadcast rule from its shortest path on the
# release 1.2 layouts, 32.4 ps, which left it inside the 5 ps margin at 30.
set_input_delay {*}$outside -min 25 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# SCAN ENABLE
# scan_en is held low in functional operation and changes only between shift
# and capture, a whole shift period (10 ns) ahead of the next capture edge.
# Its fan-out to every scan flop and clock gate gets two cycles; hold keeps
# its check at the launching edge.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
