# ============================================================================
# place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flops are taken in a serpentine over bands of rows, from the south edge up,
# and the order is cut into equal chains. Chain k runs from scan_in[k] to
# scan_out[k]. SDFH has only QN, so every stage inverts the shifted data.
set core      [$block getCoreArea]
set band      [expr {round($scan_band_rows * $row_height * [$block getDefUnits])}]
set placed    {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row_band [expr {($y - [$core yMin]) / $band}]
    set along    [expr {$row_band % 2 ? -$x : $x}]
    lappend placed [list $row_band $along $inst]
}
set order [lmap entry [lsort -command {apply {{a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_band ? $by_band : [lindex $a 1] - [lindex $b 1]}
}}} $placed] {lindex $entry 2}]

set flops [llength $order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flops / $scan_chains}]
    set last  [expr {($chain + 1) * $flops / $scan_chains - 1}]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach flop [lrange $order $first $last] {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # The scan output leaves its placeholder for the chain's last flop, and a
    # tie cell that then drives nothing goes.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        set terms [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $terms] <= 1} {
            foreach iterm $terms {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
        }
    }
    $output connect $net
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}

# ----------------------------------------------------------------------------
# Final placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $placement_density -random_seed $placement_seed

# Every port gets its own buffer, as the top expects a driver at each pin.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros
check_constraints

save_stage place
