# ============================================================================
# link_cells.tcl : delay cells on the source links of one layout
# ============================================================================
# Run by OpenROAD from the project's root on LINK_DEF, with the LEFs in
# LINK_LEFS. Counts the delay cells and the hold buffers in the logic that
# the source link inputs drive, up to the first register, and prints
# LINK_CELLS. Repair names its hold buffers hold*, and at the top, where the
# delay cells are barred, they are plain buffers.

foreach lef $::env(LINK_LEFS) {
    read_lef $lef
}
read_def $::env(LINK_DEF)
set block [ord::get_db_block]

# Logic behind the source inputs
set queue {}
foreach bterm [$block getBTerms] {
    if {[regexp {^src_(valid|data)} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend queue [$bterm getNet]
    }
}
if {![llength $queue]} {
    error "link cells: no source link input in $::env(LINK_DEF)"
}

set seen  [dict create]
set cells 0
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
            incr cells
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "LINK_CELLS $cells"
