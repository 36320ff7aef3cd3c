# GRADE
# The layouts are built for the 1.65 GHz grade and signed off at all three
# grades. With GRADE set to 1550 or 1650 (an environment or Tcl variable)
# the constraints are that grade's, else the specification's 1.45 GHz.
source constraints/common/grade.sdc

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT BUDGETS
# The vector unit runs on the same clock, so at 1.55 and 1.65 GHz its
# budgets keep the share of the period that 276 and 310 ps have at 1.45 GHz,
# rounded up at 1.65 GHz.
if {$grade == 1650} {
    set input_max 243
    set output_max 273
} elseif {$grade == 1550} {
    set input_max 259
    set output_max 290
} else {
    set input_max 276
    set output_max 310
}

# INTERFACES AND DERATES
source constraints/mma_top/ports.sdc
source constraints/common/derates.sdc
source constraints/mma_top/memories.sdc
