# ============================================================================
# flat_design.tcl : both levels linked with their parasitics
# ============================================================================

proc read_cell_views {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef

    # The sequential views may come from a run-time copy (CELL_SEQ_DIR).
    set sequential $platform/lib/NLDM
    if {[info exists ::env(CELL_SEQ_DIR)]} {
        set sequential $::env(CELL_SEQ_DIR)
    }
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set folder [expr {$part eq "SEQ" ? $sequential : "$platform/lib/NLDM"}]
            set found [glob -nocomplain $folder/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${date}.lib*]
            if {[llength $found] != 1} {
                error "no single Liberty file for $part $vt $corner in $folder"
            }
            read_liberty [lindex $found 0]
        }
    }
    # Typical views only: the SDC derates them
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Hierarchy kept, each level's own parasitics
# ----------------------------------------------------------------------------
# The timer joins no parasitics across a partition pin here, so the nets
# that cross one are only partly annotated.
proc read_flat_design {corner top_netlist part_netlist top_spef part_spef instances} {
    read_cell_views $corner

    # The partition's module must be read ahead of the top that instantiates it.
    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design -hier tcu

    read_parasitics $top_spef
    foreach instance $instances {
        read_parasitics $part_spef -path $instance
    }
}

proc read_parasitics {file args} {
    set stream [open $file]
    set divider ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider ne "/"} {
        error "$file has the divider '$divider', where / is expected"
    }
    read_spef {*}$args $file
}

# ----------------------------------------------------------------------------
# Flattened, parasitics joined at the partition pins
# ----------------------------------------------------------------------------
# Linked flat, every net that crosses a partition pin is one net, and it
# takes the one D_NET that spef_stitch.py joins for it in the flat file.
# Where a segment was bounded from the layout, early paths read a file of
# their own. The timer replaces all parasitics of an early or late view at
# each read, so each view takes one whole file.
proc read_joined_design {corner top_netlist part_netlist spef {early_spef ""}} {
    read_cell_views $corner

    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design tcu

    if {$early_spef eq ""} {
        read_parasitics $spef
    } else {
        read_parasitics $spef -max
        read_parasitics $early_spef -min
    }
}
