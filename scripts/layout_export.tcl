# ============================================================================
# layout_export.tcl : netlist and parasitics of one level's DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(EXPORT_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(EXPORT_LEFS) {
    read_lef $lef
}
read_def $::env(EXPORT_DEF)

set block [ord::get_db_block]
file mkdir $out

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decap have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed layout is extracted with the kit's rules. A placed one gets the
# placement estimate, which the report names as such.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
    puts "EXPORT parasitics extracted"
} else {
    foreach vt {LVT RVT SLVT} {
        foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_TT_nldm_${date}.lib*]
        }
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out/final.spef
    puts "EXPORT parasitics estimated from placement"
}
puts "EXPORT done"
