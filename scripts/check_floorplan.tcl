# ============================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan rules
# ============================================================================
# Run by OpenROAD from the project's root. PLACED_DEF may name another DEF,
# and FINAL_LAYOUT=1 holds it to the final utilization.

source flow/settings.tcl

set def_file [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/place.def"}]
set failures 0
set checked  0

proc rule {ok text} {
    incr ::checked
    if {!$ok} {
        puts "FAIL $text"
        incr ::failures
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Core shape and utilization
# ----------------------------------------------------------------------------
# The clock tree and the repairs after placement still add cells, so the
# placed design must stay under the final target. The final layout must come
# within a margin of it, counting every cell but fill and decap.
set final_layout [expr {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)}]
set final_margin 0.02
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio       [expr {$core_width / $core_height}]
rule [expr {abs($ratio - $aspect_ratio) < 0.05}] \
    "core ratio [format %.3f $ratio], $aspect_ratio expected"
if {$final_layout} {
    set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
    rule [expr {abs($utilization - $target_utilization) <= $final_margin}] \
        "final utilization [format %.1f%% [expr {100 * $utilization}]],\
         [expr {100 * $target_utilization}]% within [expr {100 * $final_margin}] points expected"
} else {
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    rule [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - 0.10}] \
        "placed utilization [format %.1f%% [expr {100 * $utilization}]], up to [expr {100 * $target_utilization}]% and at most 10 points under"
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Eight macros in one row, source i in slot i from the west. Even sources are
# mirrored so that each pair's pin edges face the column between them.
rule [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 expected"
set by_source [dict create]
foreach inst $macros {
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set by_source $index $inst
    }
}
set row_y [[[dict get $by_source 0] getBBox] yMin]
set previous_right [$core xMin]
for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $by_source $index]
    set box  [$inst getBBox]
    set name [$inst getName]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    rule [expr {[$inst getOrient] eq $want}] "$name has orientation [$inst getOrient], $want expected"
    rule [expr {[$box yMin] == $row_y}] "$name is out of the macro row"
    rule [expr {[$box xMin] >= $previous_right}] "$name is out of source order"
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is not fixed"
    set previous_right [$box xMax]
}
set band_low  [expr {[$core yMin] + 0.25 * [$core dy]}]
set band_high [expr {[$core yMax] - 0.15 * [$core dy]}]
rule [expr {$row_y > $band_low && [[[dict get $by_source 0] getBBox] yMax] < $band_high}] \
    "macro row is not across the middle"

# Pair columns wide enough for a tapped row
for {set pair 0} {$pair < 4} {incr pair} {
    set left  [[dict get $by_source [expr {2 * $pair}]] getBBox]
    set right [[dict get $by_source [expr {2 * $pair + 1}]] getBBox]
    set column [microns [expr {[$right xMin] - [$left xMax]}]]
    rule [expr {$column >= $min_column_width}] "pair $pair column is [format %.2f $column] um wide"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
rule [expr {$intruders == 0}] "$intruders cells inside a macro's keep-out of $macro_halo um"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Source pins on the north edge over their own macro, all others on the
# south edge within the east span.
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[regexp {^src_(valid|credit)\[(\d+)\]$} $name -> kind index] ||
        ([regexp {^src_data\[(\d+)\]$} $name -> bit] && [set index [expr {$bit / 64}]] >= 0)} {
        set macro [[dict get $by_source $index] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set ok [expr {[$box yMax] == [$die yMax] && $middle >= [$macro xMin] && $middle <= [$macro xMax]}]
    } else {
        set east [expr {[$die xMax] - round(($inner_pin_span + $corner_keepout) * $dbu)}]
        set ok [expr {[$box yMin] == [$die yMin] && ([$box xMin] + [$box xMax]) / 2 >= $east}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
rule [expr {[llength $misplaced] == 0}] "pins off their side: [lrange $misplaced 0 9]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
rule [expr {$top_layer eq "M6"}] "signal layers $signal_layers end on $top_layer, M6 expected"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
rule [expr {[llength $high_pins] == 0}] "pins above $top_layer: [lrange $high_pins 0 9]"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                lappend layers [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
    set highest [expr {[llength $layers] ? [tcl::mathfunc::max {*}$layers] : 0}]
    rule [expr {$highest == $top_level}] "$supply grid tops out at level $highest, $top_layer expected"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, across
# buffers, hold buffers and inverters that repair may have put in. Every flop
# lies on exactly one chain, and no plain flop is left.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_through_buffers $next]
            }
        }
    }
    return $found
}
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && [reaches_port $next $name]} {
                return 1
            }
        }
    }
    return 0
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops [$inst getName]
    } elseif {[regexp {^(DFF|SDFL|DFFL)} $master]} {
        lappend plain [$inst getName]
    }
}
rule [expr {[llength $plain] == 0}] "[llength $plain] flops without scan: [lrange $plain 0 4]"

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $flops]} {
        if {[reaches_port $net "scan_out\[$chain\]"]} {
            set ended 1
            break
        }
        set loads [loads_through_buffers $net]
        if {[llength $loads] != 1} break
        set flop [[lindex $loads 0] getInst]
        if {[dict exists $on_chain [$flop getName]]} break
        dict set on_chain [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    rule $ended "chain $chain is broken after $length flops"
    lappend lengths $length
}
rule [expr {[dict size $on_chain] == [llength $flops]}] \
    "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] scan flops are on no chain"
rule [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths $lengths are not balanced"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $def_file, $checked rules, $failures failed,\
    utilization [format %.1f%% [expr {100 * $utilization}]], chains $lengths"
if {$failures} {
    exit 1
}
