# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN SHIFT
# Holds every flop on its scan input and every clock gate open. The layout's
# constraints leave scan_en free so that shift paths behind the gates get hold
# repair, and only this sign-off mode fixes it.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
set input_max 2000
set output_max 2000

# INTERFACES AND DERATES
source constraints/mma_top/ports.sdc
source constraints/common/derates.sdc
source constraints/mma_top/memories.sdc
