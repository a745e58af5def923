# ============================================================================
# scan.tcl : mux-D scan flops in place of the top's own
# ============================================================================

read_db $::env(TOP_IN)/floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable
# ============================================================================
# The port already feeds the partitions and the clock gates' test enables.
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "scan: scan_en drives nothing"
}

# ============================================================================
# Flop swap
# ============================================================================
# SDFH has the D, CLK and QN of DFFHQN of its size and threshold, plus SE and
# SI. A master with other pins can't be swapped in place, so each flop is
# made anew under its own name, in the placement group of the old one. SI
# stays open until the chains are stitched after the first placement.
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
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

# Clock gates are the only other sequential cells.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped"

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $::env(TOP_OUT)/scan.odb
write_def $::env(TOP_OUT)/scan.def
