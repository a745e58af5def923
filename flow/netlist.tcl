# ============================================================================
# netlist.tcl : placed netlist for the equivalence check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage place

# The scan outputs exist only in the layout, so the copy for the check goes
# without them, as does the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir $build_dir/equivalence
write_verilog $build_dir/equivalence/place.v
