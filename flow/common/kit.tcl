# ASAP7 views, corners and cell choices, for synthesis and layout alike.

set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(lib_dir) $kit(platform)/lib/NLDM
set kit(flavors) {LVT RVT SLVT}

# LIBERTY BY CORNER
# LVT leads, since the first file read sets the units and the main flavor.
foreach corner {SS FF TT} {
    set kit(libs,$corner) {}
    foreach flavor $kit(flavors) {
        foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            lappend kit(libs,$corner) $kit(lib_dir)/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date$suffix
        }
    }
}

set kit(corner,slow) SS
set kit(corner,fast) FF
set kit(corner,typical) TT

# PHYSICAL VIEWS
set kit(tech_lef) $kit(platform)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list \
    $kit(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(site) asap7sc7p5t
set kit(row_height) 0.27
set kit(site_width) 0.054

# CELL CHOICES
# DFFHQx4 and DFFLQx4 have no scan twin, and small xp cells crowd the pins.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set kit(synth_dont_use) [concat $kit(dont_use) {SDF* ICG*}]
set kit(tap_cell) TAPCELL_ASAP7_75t_R
set kit(port_buffer) BUFx4_ASAP7_75t_R
set kit(tie_high) {TIEHIx1_ASAP7_75t_R H}
set kit(tie_low) {TIELOx1_ASAP7_75t_R L}

# SCAN FLOPS
# SDFH has only QN and stores the inverse of its selected input, exactly as
# DFFHQN stores D, so a swap keeps the function and every chain link inverts.
set kit(plain_flop) {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set kit(scan_flop) {SDFHx\1_ASAP7_75t_\2}
set kit(scan_pins) {SE SI QN}
