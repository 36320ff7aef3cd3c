# CLOCK
create_clock -name clk -period 689.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT BUDGETS
set input_max 276
set output_max 310

# INTERFACES AND DERATES
source constraints/mma_top/ports.sdc
source constraints/common/derates.sdc
source constraints/mma_top/memories.sdc
