# ============================================================================
# pick_paths.tcl : worst setup paths through a pick at SS
# ============================================================================

set level    $::env(PICK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {$level eq "top"} {
    read_lef $::env(PICK_PART_LEF)
    read_liberty $::env(PICK_PART_LIB)
}
read_def  $::env(PICK_DEF)
read_spef $::env(PICK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PICK_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The pick and its pop back into the staging registers or head buffers form
# one loop, so the loop is reported into the pick register and back into
# the registers that the pop advances.
# The partition is read flat with dotted register names, the top with its
# pick as a hierarchy
# The head buffer storage at the top is written from the partitions, not by
# the loop, so it is left out.
if {$level eq "part"} {
    set pick [get_cells -quiet {u_pick.*}]
} else {
    set pick {}
    foreach cell [get_cells -quiet {u_pick/*}] {
        set name [get_full_name $cell]
        if {![string match {u_pick/entry*} $name] && [llength [get_pins -quiet $name/D]]} {
            lappend pick $cell
        }
    }
}
# At the top the idle report's path ends in bits 7:4 of the register
# port's read data, where STATUS.IDLE is read. It is reported from every
# register, and from the idle report and the pipeline registers that mask it.
set everything [all_registers]
if {$level eq "part"} {
    set groups [list "into the pick register" $everything $pick \
                     "into the staging" $everything [get_cells -quiet {g_source*.u_stage.*}]]
} else {
    set idle_bits {}
    foreach cell [get_cells -quiet {u_regs.cfg_rdata*}] {
        if {[regexp {cfg_rdata\\?\[([4-7])\\?\]} [get_full_name $cell]]} {
            lappend idle_bits $cell
        }
    }
    set idle_sources {}
    foreach cell $everything {
        if {[regexp {^u_pick/(part_idle|pick_valid|pick_source)|^u_format\.(transport|format)_(valid|source)} [get_full_name $cell]]} {
            lappend idle_sources $cell
        }
    }
    set groups [list "into the pick register" $everything $pick \
                     "into the read data of STATUS.IDLE" $everything $idle_bits \
                     "from the idle report into STATUS.IDLE" $idle_sources $idle_bits]
}

foreach {name from to} $groups {
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "pick_paths: no register for the group $name"
    }
    set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "pick_paths: no path for the group $name"
    }
    puts [format "pick_paths: %s: slack %.1f ps" $name [get_property $path slack]]
    report_checks -from $from -to $to -path_delay max -format full -digits 1
}
