# Bad input for the flow check: the clock alone, so ports are unconstrained.
create_clock -name clk -period 689.6 [get_ports clk]
