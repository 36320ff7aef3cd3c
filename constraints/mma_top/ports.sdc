# DRIVERS AND LOADS
# The block's timing views are written without the driving cell, which would
# else count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing across both levels names a procedure that leaves the tiles'
# registers out of the mean, so that the budgets keep this reference.
if {[info exists ::port_reference]} {
    set outside [$::port_reference clk]
} else {
    set outside [at_mean_arrival clk]
}

# OPERAND, LOAD AND ROW-OUT INTERFACES
# ro_ready is the one input not registered at the pins: it drives the row-out
# register enables and the store staging pop within the same cycle, over a
# path of about 390 ps to some 265 flops.
set inputs [get_ports {op_valid op_col* op_row* op_cmd* ld_valid ld_data* ld_row* ro_ready}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {op_ready ld_ready ro_valid ro_data* ro_tag*}]
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# SCAN ENABLE
# scan_en is held low in functional operation and changes only between shift
# and capture, a whole shift period (10 ns) ahead of the next capture edge.
# Its fan-out to every scan flop, clock gate and tile gets two cycles; hold
# keeps its check at the launching edge.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# SCAN INPUTS
# scan_in reaches only the scan inputs of the first flops of each chain,
# which capture it only in shift, at 10 ns. In functional mode its paths to
# the far tiles get two cycles; hold keeps its check at the launching edge.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]
