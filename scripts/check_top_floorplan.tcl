# ============================================================================
# check_top_floorplan.tcl : top layout against its floorplan rules
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set def_file   $::env(TOP_DEF)
set part_lef   $::env(TOP_PART_LEF)
set channel_limit 12.0
set failures 0
set checked  0

proc rule {ok text} {
    incr ::checked
    if {!$ok} {
        puts "FAIL $text"
        incr ::failures
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $part_lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Partition array
# ----------------------------------------------------------------------------
# Each outer edge lies on the die's north or south edge, each inner pin
# corner at the crossing.
set array {
    u_part0 R0
    u_part1 MY
    u_part2 MX
    u_part3 R180
}
set boxes [dict create]
foreach {name orient} $array {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tcu_part"} {
        rule 0 "no partition $name"
        continue
    }
    rule [expr {[$inst getOrient] eq $orient}] "$name has orientation [$inst getOrient], $orient expected"
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is not fixed"
    dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] != 4} {
    puts "check_top_floorplan: $def_file, $failures failed before the channels could be measured"
    exit 1
}

proc edge {name side} {
    set box [dict get $::boxes $name]
    return [$box $side]
}
rule [expr {[edge u_part0 xMax] < [edge u_part1 xMin] && [edge u_part2 xMax] < [edge u_part3 xMin]}] \
    "partitions 0 and 2 are not west of 1 and 3"
rule [expr {[edge u_part2 yMax] < [edge u_part0 yMin] && [edge u_part3 yMax] < [edge u_part1 yMin]}] \
    "partitions 0 and 1 are not north of 2 and 3"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set channels [dict create \
    "vertical channel, north"  [microns [expr {[edge u_part1 xMin] - [edge u_part0 xMax]}]] \
    "vertical channel, south"  [microns [expr {[edge u_part3 xMin] - [edge u_part2 xMax]}]] \
    "horizontal channel, west" [microns [expr {[edge u_part0 yMin] - [edge u_part2 yMax]}]] \
    "horizontal channel, east" [microns [expr {[edge u_part1 yMin] - [edge u_part3 yMax]}]]]
dict for {name width} $channels {
    rule [expr {$width > 0 && $width <= $channel_limit}] \
        "$name is [format %.3f $width] um wide, at most $channel_limit um allowed"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Sources 0 to 15 enter on the north edge and 16 to 31 on the south edge.
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set misplaced {}
set unknown   {}
set counted   0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^src_(valid|credit)\[(\d+)\]$} $name -> kind source] ||
        ([regexp {^src_data\[(\d+)\]$} $name -> bit] && [set source [expr {$bit / 64}]] >= 0)} {
        set want [expr {$source < 16 ? "north" : "south"}]
    } elseif {[regexp {^(sync_count\[\d+\]|clk|rst_n)$} $name]} {
        set want west
    } elseif {[regexp {^(cfg_\w+(\[\d+\])?|exp_\w+(\[\d+\])?|scan_\w+(\[\d+\])?)$} $name]} {
        set want east
    } else {
        lappend unknown $name
        continue
    }
    incr counted
    set side [side_of $bterm]
    if {$side ne $want} {
        lappend misplaced "$name ($side)"
    }
}
rule [expr {[llength $unknown] == 0}] "ports with no side rule: [lrange $unknown 0 9]"
rule [expr {$counted > 0}] "no ports read"
rule [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their side: [lrange $misplaced 0 9]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set widths [lmap width [dict values $channels] {format %.3f $width}]
puts "check_top_floorplan: $def_file, $checked rules, $failures failed, channels $widths um,\
    $counted ports on their sides"
if {$failures} {
    exit 1
}
