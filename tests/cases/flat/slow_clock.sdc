create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 0 [get_ports a]
set_input_delay -clock clk -min 30 [get_ports a]
set_output_delay -clock clk 0 [get_ports y]
