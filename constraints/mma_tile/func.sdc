# CLOCK
create_clock -name clk -period 689.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# INTERFACES AND DERATES
source constraints/mma_tile/ports.sdc
source constraints/common/derates.sdc
