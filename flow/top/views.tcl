# ============================================================================
# views.tcl : abstract, or timing view and parasitics of one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set view     $::env(TOP_VIEW)
set out      $::env(TOP_VIEWS)
file mkdir $out

read_db $::env(TOP_IN)/final/tcu.odb

if {$view eq "abstract"} {
    # ========================================================================
    # Abstract
    # ========================================================================
    # Every layer in use is blocked over the whole block, as at the
    # partition. The supply pins hold the grid up to its M9 straps.
    write_abstract_lef -bloat_occupied_layers $out/tcu.lef
} else {
    # ========================================================================
    # Libraries of the corner
    # ========================================================================
    set corner $view
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $::env(TOP_PART_VIEWS)/tcu_part.$corner.lib

    # Timer settings that make the view read as the sign-off times the layout
    if {[info exists ::env(VIEW_HOOKS)]} {
        source $::env(VIEW_HOOKS)
    }

    # ========================================================================
    # Parasitics
    # ========================================================================
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/tcu.$corner.spef
    read_spef  $out/tcu.$corner.spef

    # ========================================================================
    # Constraints without drivers
    # ========================================================================
    # The model would count the input driver into every arc, the clocks'
    # too, so the view is written from a copy of the SDC without
    # set_driving_cell. It is read after the parasitics, since the port
    # budgets count from the mean clock arrival.
    set source [open $::env(TOP_SDC)]
    set text   [read $source]
    close $source
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    set sdc_copy $out/tcu.$corner.views.sdc
    set copy [open $sdc_copy w]
    puts $copy $text
    close $copy

    set ::clock_tree_built 1
    read_sdc $sdc_copy

    # ========================================================================
    # Timing view
    # ========================================================================
    # Scan enable is left free, so that the view holds the shift arcs as
    # well and the chip's own case analysis picks the mode.
    unset_case_analysis [get_ports scan_en]
    write_timing_model -library_name tcu_$corner $out/tcu.$corner.lib

    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Mean clock arrival at the flops of each clock, from which the port
    # budgets count, for the chip's own timing of the view
    set file [open $out/tcu.$corner.insertion w]
    foreach clock {clk exp_clk} {
        puts $file [format "%s %.2f" $clock [mean_clock_arrival $clock $corner]]
    }
    close $file
}
