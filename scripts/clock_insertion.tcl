# ============================================================================
# clock_insertion.tcl : clock trees of one routed level, node by node
# ============================================================================

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics, constraints
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach {part date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            error "no single Liberty file for $part $vt $corner"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$::env(CLOCK_PART_LIB) ne ""} {
    read_liberty $::env(CLOCK_PART_LIB)
}

read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Routed wire of a net by layer
# ----------------------------------------------------------------------------
# Each wire segment is a rectangle that runs half a width past its end
# points, so its length is its long side less its short side.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return [list 0.0 -]
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    set lengths [dict create]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set width  [expr {abs([$shape xMax] - [$shape xMin])}]
        set height [expr {abs([$shape yMax] - [$shape yMin])}]
        set length [expr {max($width, $height) - min($width, $height)}]
        dict incr lengths [[$shape getTechLayer] getName] $length
    }
    set total 0
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        set total [expr {$total + $length}]
        lappend parts [format "%s:%.1f" $layer [expr {double($length) / $::dbu}]]
    }
    return [list [format %.1f [expr {double($total) / $::dbu}]] [expr {$parts eq "" ? "-" : [join $parts ,]}]]
}

proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        error "no clock arrival at $name"
    }
    return [format "%.2f\t%.2f" $early $late]
}

# ----------------------------------------------------------------------------
# Walk from the clock port
# ----------------------------------------------------------------------------
# Buffers, inverters, delay cells and clock gates are passed through. Every
# other load ends the walk: flops, register files, partitions and logic.
set table [open $out.tree.tsv w]
puts $table [join {clock kind instance cell depth gate in_pin early_ps late_ps out_net wire_um layers fanout} \t]

set queue {}
foreach clock $::env(CLOCK_PORTS) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no clock port $clock"
    }
    lappend queue [list [$port getNet] 0 - $clock $clock]
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth gate from clock
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    lassign [wire_layers $net] wire_um layers
    puts $table [join [list $clock net [$net getName] - $depth $gate $from {*}[split [arrival $from] \t] \
                           [$net getName] $wire_um $layers [llength $loads]] \t]

    foreach iterm $loads {
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set pin    $name/[[$iterm getMTerm] getName]
        if {[dict exists $seen $pin]} {
            error "the clock reaches $pin twice"
        }
        dict set seen $pin 1
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set outputs {}
            foreach term [$inst getITerms] {
                if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                    lappend outputs $term
                }
            }
            if {[llength $outputs] != 1} {
                error "$name ($master) has [llength $outputs] driven outputs"
            }
            set output [lindex $outputs 0]
            set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
            set next_gate [expr {$kind eq "gate" ? $name : $gate}]
            puts $table [join [list $clock $kind $name $master [expr {$depth + 1}] $gate $pin \
                                   {*}[split [arrival $pin] \t] - - - -] \t]
            lappend queue [list [$output getNet] [expr {$depth + 1}] $next_gate \
                               $name/[[$output getMTerm] getName] $clock]
        } else {
            if {[$inst isBlock] && [string match fakeregfile* $master]} {
                set kind regfile
            } elseif {[$inst isBlock]} {
                set kind partition
            } elseif {[[$inst getMaster] isSequential]} {
                set kind flop
            } else {
                set kind logic
            }
            puts $table [join [list $clock $kind $name $master $depth $gate $pin \
                                   {*}[split [arrival $pin] \t] - - - -] \t]
        }
    }
}
close $table
puts "CLOCK done"
