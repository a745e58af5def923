# ============================================================================
# ir_grid.tcl : static drop of one supply net at given powers
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
    error "no net $::env(IR_NET) in $::env(IR_DEF)"
}

# The technology LEF gives no resistance, so each layer takes the kit's
# figure, per square or per cut.
foreach {layer ohms} $::env(IR_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}

foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# Layout names keep the escapes of brackets and dividers, and the power table
# has none.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(IR_POWERS)]
set placed 0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $by_name $name]} {
        error "no instance $name in $::env(IR_DEF)"
    }
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $watts
    incr placed
}
close $stream
puts "IR powers $placed"

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A level with bumps is fed at squares on its top straps. A block is fed over
# its own supply pins, which the solver takes without help.
if {$::env(IR_SOURCES) ne ""} {
    set port [odb::dbBTerm_create $net ir_feed]
    $port setSigType [$net getSigType]
    set pin [odb::dbBPin_create $port]
    set stream [open $::env(IR_SOURCES)]
    set points 0
    while {[gets $stream line] >= 0} {
        lassign $line layer x y half
        odb::dbBox_create $pin [$tech findLayer $layer] \
            [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
            [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
        incr points
    }
    close $stream
    $pin setPlacementStatus FIRM
    puts "IR feed points $points"
}

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
puts "IR done"
