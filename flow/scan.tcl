# ============================================================================
# scan.tcl : mux-D scan flops in place of the plain ones
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SDFH has the same D, CLK and QN as DFFHQN of its size and threshold, plus
# SE and SI. Each flop is made anew under its own name, since a master with
# other pins can't be swapped in place. SI stays open until the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

# Any other flop would be left out of the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped"

save_stage scan
