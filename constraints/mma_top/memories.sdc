# TYPICAL-ONLY MACROS
# The SRAM and register file models have a typical view alone, so their
# arcs carry 10% of derate in place of 5%.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
