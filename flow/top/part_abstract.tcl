# ============================================================================
# part_abstract.tcl : planned abstract of the partition before its layout
# ============================================================================
# Usage: tclsh part_abstract.tcl OUT.lef
# The top is floorplanned against this view until the partition's own
# abstract exists. Sizes, pin sides and supply straps follow the plan.

set out [lindex $argv 0]

# ----------------------------------------------------------------------------
# Planned size
# ----------------------------------------------------------------------------
# 118 x 84 um on the site (0.054 um) and row (0.27 um) grid
set width  118.044
set height  84.240

set pin_layer  M5
set pin_width  0.024
set pin_depth  0.240
set pin_pitch  0.192
set track_x0   0.012

# ----------------------------------------------------------------------------
# Pin lists
# ----------------------------------------------------------------------------
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Outer edge: each source's link over its own slice of the edge
set north {}
for {set source 0} {$source < 8} {incr source} {
    set pins [list "src_valid\[$source\]"]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend pins "src_data\[[expr {64 * $source + $bit}]\]"
    }
    lappend pins "src_credit\[$source\]"
    lappend north $pins
}

# Inner edge, east end: merged stream nearest the corner
set south [concat \
    mrg_valid [bus mrg_event 67] mrg_credit mrg_key_valid [bus mrg_key 19] \
    mrg_held mrg_idle \
    [bus cnt_count 16] \
    [bus ctl_enable 8] [bus ctl_enable_prev 8] [bus ctl_change_count 16] ctl_change_open \
    sts_ready [bus sts_late 8] [bus sts_discard 8] \
    scan_en [bus scan_in 4] [bus scan_out 4] \
    clk rst_n]

set outputs {src_credit mrg_valid mrg_event mrg_key_valid mrg_key mrg_held mrg_idle
             sts_ready sts_late sts_discard scan_out}

# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
proc track {x} {
    global track_x0
    expr {$track_x0 + round(($x - $track_x0) / 0.048) * 0.048}
}

proc pin {file name x y0 y1} {
    global pin_layer pin_width outputs
    regsub {\[.*} $name {} base
    set direction [expr {$base in $outputs ? "OUTPUT" : "INPUT"}]
    puts $file "  PIN $name"
    puts $file "    DIRECTION $direction ;"
    puts $file "    USE SIGNAL ;"
    puts $file "    PORT"
    puts $file "      LAYER $pin_layer ;"
    puts $file [format "        RECT %.3f %.3f %.3f %.3f ;" \
        [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1]
    puts $file "    END"
    puts $file "  END $name"
}

set file [open $out w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "MACRO tcu_part"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN tcu_part 0 0 ;"
puts $file [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $file "  SYMMETRY X Y ;"

# Source links north
set slice [expr {$width / 8}]
for {set source 0} {$source < 8} {incr source} {
    set pins [lindex $north $source]
    set start [expr {($source + 0.5) * $slice - ([llength $pins] - 1) * $pin_pitch / 2}]
    set index 0
    foreach name $pins {
        set x [track [expr {$start + $index * $pin_pitch}]]
        pin $file $name $x [expr {$height - $pin_depth}] $height
        incr index
    }
}

# Inner pins south, from the east end westward
set index 0
foreach name $south {
    set x [track [expr {$width - 1.0 - $index * $pin_pitch}]]
    pin $file $name $x 0 $pin_depth
    incr index
}

# Supply straps on M6, as the partition's grid ends there
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
    puts $file "  PIN $net"
    puts $file "    DIRECTION INOUT ;"
    puts $file "    USE $use ;"
    puts $file "    PORT"
    puts $file "      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $height - 0.5} {set y [expr {$y + 5.4}]} {
        puts $file [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.5}] [expr {$y + 0.288}]]
    }
    puts $file "    END"
    puts $file "  END $net"
}

puts $file "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $file "    LAYER $layer ;"
    puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $file "  END"
puts $file "END tcu_part"
puts $file "END LIBRARY"
close $file
