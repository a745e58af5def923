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

# Cell libraries by corner: SS (0.63 V, 100 C) for setup and hold, FF for
# hold, TT for the clock slew limit and the views. The register file has a
# typical view only, which serves every corner under the SDC's derate.
set corner_libs [dict create]
foreach corner {SS TT FF} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib
    dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs SS]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.53      ;# cells and macros over the core, final layout
set aspect_ratio       1.4       ;# width over height
set core_sites         2105      ;# outline at RTL freeze: die 115.83 x 83.43 um
set core_rows          301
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
set m5_pitch           2.7
set m5_offset          0.300
set macro_m5_pitch     1.08      ;# over the register files, which draw most of the current
set macro_m5_offset    0.54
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

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_max_slew     60        ;# ps at register clock pins, slow corner
set clock_max_skew     30        ;# ps between register clock pins, tree alone
set root_clock_gate    ICGx8DC_ASAP7_75t_SL ;# partition root gate, drives the gated tree
set bank_clock_gate    ICGx5_ASAP7_75t_SL ;# register bank gates, leaves of the tree
set capture_clock_offset -38      ;# ps asked, source-link capture registers ahead of the rest, at SS
set macro_clock_gate   ICGx8DC_ASAP7_75t_SL ;# register file clock gates, for their 25 fF pins
set tree_options       {}        ;# the tool layer adds its own
set setup_margin       3         ;# ps, placement parasitics read setup 2.3 ps long (99%)
set hold_margin        1         ;# ps, placement parasitics read hold 0.6 ps long (mean)
set route_hold_margin  2         ;# ps, global routes read hold 1.7 ps long (mean)

# Register file clock chains, root gate to each column of register file gates.
# Inverters lose less than buffers on the long wires. The stages must be even
# in number, the split last stage counted once. They are regular Vt: with
# SLVT stages the write clocks reached the files 28 ps ahead of the capture
# registers at SS, and the files set the low end of the skew through the
# hierarchy. Regular stages put them 5 ps ahead at SS and 12 ps at FF.
set macro_clock_chain  {INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R INVx8_ASAP7_75t_R}
set macro_write_driver INVx8_ASAP7_75t_R ;# last stage, write gates
set macro_read_driver  INVx3_ASAP7_75t_R ;# last stage, read gates

# Delay cells for hold repair, which the placement bars with *xp*
set hold_cells         {HB*xp67_ASAP7_75t_R}

# Delay cell at a source data pin, by the pin's setup slack in ps
set source_delay_cells {HB3xp67_ASAP7_75t_R 200 HB2xp67_ASAP7_75t_R 120 HB1xp67_ASAP7_75t_R 60}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_adjustment   0.25
set rc_rules           $platform/rcx_patterns.rules

# Fillers of every threshold, since a gap takes that of its neighbours
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
set eco_setup_margin   0         ;# ps, extraction reads setup short of the sign-off's
set eco_hold_margin    4         ;# ps, extraction reads hold 3.4 ps long at the write data (99%)
