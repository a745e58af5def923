# ============================================================================
# power_grid.tcl : supply grid and bump feed points of the top
# ============================================================================

read_db $::env(TOP_IN)/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================
# Rails and M5/M6 straps feed the top's own cells in the channels, strips and
# east column. M7 runs over everything and drops onto the partitions' M6, at
# twice the pitch of their straps, since the partitions draw nearly all of
# the current. The wide M8 and M9 straps carry the bump current across the
# die.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch  2.700 -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 2.400 -pitch  8.000 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.400 -pitch  8.000 -offset 2.000

# Cut pitches keep the V6 and V8 arrays at the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Block grids
# ============================================================================
# Partitions: the top's M7 straps onto their M6 supply pins. The halo keeps
# the channels' M6 straps clear of the partitions' edge obstructions.
define_pdn_grid -name partition -macro -cells tcu_part -voltage_domains CORE \
    -halo {0.540 0.540 0.540 0.540}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Register files: dense M5 and M6 straps over each file take its current up
# from its M4 supply stripes to the top's M7. At the top's 5.4 um pitch alone
# only one M5 strap of each net crossed a file, and the drop there was 2.7%.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {0.540 0.540 0.540 0.540}
add_pdn_stripe  -grid regfile -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.300
add_pdn_stripe  -grid regfile -layer M6 -width 0.288 -spacing 0.792 -pitch 2.160 -offset 0.300
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Bumps
# ============================================================================
# A 50 um grid centred on the die, rows alternating VDD and VSS from the
# south. The export buffer is centred in height as well, so that the middle
# rows pass over it. The IR analysis feeds each bump as points, every 2 um,
# along the M9 straps of its net under the 16 um pad.
set bump_pitch 50.0
set pad_half    8.0
set point_step  2.0

set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set columns    [expr {int(($die_width  - 2 * $pad_half) / $bump_pitch) + 1}]
set rows       [expr {int(($die_height - 2 * $pad_half) / $bump_pitch) + 1}]
set bump_x0    [expr {($die_width  - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0    [expr {($die_height - ($rows    - 1) * $bump_pitch) / 2}]

# Bump rows over the export buffer
set rows_over 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {($bump_y0 + $row * $bump_pitch) * $dbu}]
        if {$y > [$box yMin] && $y < [$box yMax]} {
            incr rows_over
        }
    }
}
if {!$rows_over} {
    error "no bump row lies over the export buffer"
}

proc strap_points {net x y} {
    global dbu pad_half point_step
    set points {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x0 [expr {[$box xMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $pad_half} continue
            for {set offset -$pad_half} {$offset <= $pad_half} {set offset [expr {$offset + $point_step}]} {
                set point_y [expr {$y + $offset}]
                if {$point_y < $y0 || $point_y > $y1} continue
                lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            }
        }
    }
    return $points
}

set sources [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    set y   [expr {$bump_y0 + $row * $bump_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set points [strap_points $net $x $y]
        if {![llength $points]} {
            error "bump at ($x, $y) covers no M9 strap of $net"
        }
        dict lappend sources $net {*}$points
        dict incr bumps $net
    }
}

set out $::env(TOP_OUT)
file mkdir $out
# The sign-off includes a committed copy of this file, and holds it equal to
# the one written here.
set rule [string repeat = 76]
set file [open $out/tcu.bumps.toml w]
puts $file "# $rule"
puts $file "# tcu.bumps.toml : bump feed points of the top on M9"
puts $file "# $rule"
puts $file "# Written by flow/top/power_grid.tcl, copied by make top-bumps."
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    foreach point [dict get $sources $net] {
        puts $file "    $point,"
    }
    puts $file "\]"
}
close $file
foreach net {VDD VSS} {
    puts "bumps $net: [dict get $bumps $net], feed points [llength [dict get $sources $net]]"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================
# The top has no supply ports: the bumps feed it.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db  $out/power_grid.odb
write_def $out/power_grid.def
