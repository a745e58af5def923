# ============================================================================
# view_check.tcl : top port timing from the layout or the view
# ============================================================================

set corner   $::env(CHECK_CORNER)
set side     $::env(CHECK_SIDE)
set views    $::env(CHECK_VIEWS)
set sdc      $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Budgets of the TCU specification in ps, from the mean clock arrival
#   group          clock    budget  direction  ports
set groups {
    source_in      clk      455     in         {src_valid src_data}
    source_out     clk      455     out        {src_credit}
    sync_count     clk      500     in         {sync_count}
    register_in    clk      410     in         {cfg_req cfg_write cfg_addr cfg_wdata}
    register_out   clk      410     out        {cfg_ack cfg_rdata}
    export_in      exp_clk  500     in         {exp_ready}
    export_out     exp_clk  500     out        {exp_valid exp_data}
}

proc worst_slack_of {direction ports delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        error "no $delay path $side $ports"
    }
    set slacks [lmap path $paths {get_property $path slack}]
    tcl::mathfunc::min {*}$slacks
}

if {$side eq "layout"} {
    # ------------------------------------------------------------------------
    # Routed top with the partitions' views
    # ------------------------------------------------------------------------
    set parts $::env(CHECK_PART_VIEWS)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $parts/tcu_part.lef

    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${date}.lib*]
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $parts/tcu_part.$corner.lib

    read_verilog $views/tcu.v
    link_design tcu

    # The budgets count from the clock arrival with wires, and the SDC's
    # loads are timed only once the parasitics are read after them.
    read_spef $views/tcu.$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $views/tcu.$corner.spef

    foreach clock {clk exp_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        set early [get_property $reference arrival_min_rise]
        set late  [get_property $reference arrival_max_rise]
        puts [format "REFERENCE %s %.3f %.3f" $clock $early $late]
    }
} else {
    # ------------------------------------------------------------------------
    # Timing view in a wrapper
    # ------------------------------------------------------------------------
    # The SDC's drivers, loads and derates stand: the view holds its checks
    # derated and its arcs not, as a cell does. The budgets are set again
    # from the layout session's reference arrivals, since the view counts
    # from its clock pins. The timer takes the late arrival for setup at
    # both ends, and the early one for hold.
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    read_liberty $views/tcu.$corner.lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design tcu_check

    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set reference [dict create {*}$::env(CHECK_REFERENCE)]
    foreach {group clock budget direction ports} $groups {
        lassign [dict get $reference $clock] early late
        if {$direction eq "in"} {
            set_input_delay  -clock $clock -max [expr {$budget + $late}] [get_ports $ports]
            set_input_delay  -clock $clock -min $early                   [get_ports $ports]
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $ports]
            set_output_delay -clock $clock -min [expr {-$early}]         [get_ports $ports]
        }
    }
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------
foreach {group clock budget direction ports} $groups {
    set setup [worst_slack_of $direction $ports max]
    set hold  [worst_slack_of $direction $ports min]
    puts [format "GROUP %s %.1f %.1f" $group $setup $hold]
}
