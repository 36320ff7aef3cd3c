# Synthesis of one level for the layout flow. The Makefile sets the
# variables of tools/tools.mk in the environment.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
# Setup is built for the slow corner. Standard cells lead, since the first
# file sets the units, and macro views come last.
source flow/common/kit.tcl
foreach lib [concat $kit(libs,SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $kit(synth_dont_use)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)
set_thread_count $::env(THREADS)

# SLVT stays within its share of the cells by the price that its leakage
# carries in the choice of cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN RULES
# Registers keep their names and polarity, and equal or constant ones stay,
# so that sign-off's register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach box $::env(DESIGN_BLACKBOXES) {
    read_rtl -blackbox $box
}
# A derivative's design description names its defines, such as the 16-lane
# derivative's cell names.
set define_args {}
foreach define [expr {[info exists ::env(DESIGN_DEFINES)] ? $::env(DESIGN_DEFINES) : {}}] {
    lappend define_args -define $define
}
read_rtl -top $top {*}$define_args {*}$::env(DESIGN_FILES)

# CONSTRAINTS
foreach sdc $::env(DESIGN_SDC) {
    read_sdc -read_dir /opt/signoff -read_dir constraints $sdc
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
