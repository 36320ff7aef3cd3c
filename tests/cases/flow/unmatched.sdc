# Bad input for the flow check: a constraint that names a port the tile lacks.
source constraints/mma_tile/func.sdc
set_input_delay -clock clk 100 [get_ports no_such_port]
