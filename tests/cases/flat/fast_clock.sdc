# The tile's three inverters and the flops' own delays need more than 40 ps.
create_clock -name clk -period 40 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [$::port_reference clk]
set_input_delay {*}$outside -max 0 [get_ports a]
set_input_delay {*}$outside -min 30 [get_ports a]
set_output_delay {*}$outside 0 [get_ports y]
