# Views, corners and wire values for a layout stage. Stages run from the
# repository's root with THREADS and BUILD_DIR set by the Makefile.

source flow/common/kit.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# PHYSICAL VIEWS
# A level's macros and blocks come in MACRO_LEFS and in MACRO_LIBS_SLOW and
# MACRO_LIBS_FAST.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set macro_libs(slow) $::env(MACRO_LIBS_SLOW)
set macro_libs(fast) $::env(MACRO_LIBS_FAST)
set macro_libs(typical) {}
if {[info exists ::env(MACRO_LIBS_TYPICAL)]} {
    set macro_libs(typical) $::env(MACRO_LIBS_TYPICAL)
}

# TIMING VIEWS
# Setup is closed at the slow corner and hold at both. A timing view of a
# level is written in a session with its corner alone, and the clock slew is
# judged at the typical corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $kit(libs,$kit(corner,$corner)) $macro_libs($corner)] {
        read_liberty -corner $corner $lib
    }
}

# WIRES AND CELLS
source $kit(platform)/setRC.tcl
set_dont_use $kit(dont_use)
