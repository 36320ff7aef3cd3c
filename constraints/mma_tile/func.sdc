# GRADE
# The layouts are built for the 1.65 GHz grade and signed off at all three
# grades. With GRADE set to 1550 or 1650 (an environment or Tcl variable)
# the constraints are that grade's, else the specification's 1.45 GHz. The tile's
# port budgets keep their share of the period (plan, Timing budgets).
source constraints/common/grade.sdc

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# INTERFACES AND DERATES
source constraints/mma_tile/ports.sdc
source constraints/common/derates.sdc
