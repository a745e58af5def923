# ============================================================================
# settings.tcl : partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design       tcu_part
set platform     $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tcu_part"}]
set sdc_file     [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/tcu_part.func.sdc"}]

set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $platform/lef/fakeregfile_64x64.lef]

# Slow corner, 0.63 V and 100 C
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.53      ;# cells and macros over the core, final layout
set aspect_ratio       1.4       ;# width over height
set layout_growth      0.15      ;# clock tree, repair and hold buffers on the scan netlist
set core_margin        1.08      ;# four rows
set row_height         0.270
set site_width         0.054
set macro_grid         2.160     ;# common step of rows and M4 tracks
set macro_halo         1.0
set macro_back_gap     2.0       ;# between the pin-free backs of neighbouring pairs
set min_column_width   8.0       ;# logic column between the facing macros of a pair
set north_share        0.4       ;# of the height beside the macro row, for ingress

# Pins
set pin_layer          M5
set pin_spacing_tracks 2
set inner_pin_span     40.0      ;# from the south-east corner, for all but src_
set corner_keepout     1.0

# Taps and endcaps
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# Routing layers
set signal_layers      M2-M6
set clock_layers       M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        4
set scan_band_rows     8         ;# height of one pass of the serpentine, in rows

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.300
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density  0.62
set placement_seed     1
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
