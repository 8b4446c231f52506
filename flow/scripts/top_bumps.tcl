# ----------------------------------------------------------------------------
# top_bumps.tcl                               Supply bump feed points on M9
# ----------------------------------------------------------------------------
# Bumps of each rail stand on a 50 um grid on its own M9 straps, which
# repeat every 25 um: every second strap carries a column, and the VSS
# columns and rows fall between the VDD ones. A bump feeds its strap at
# three points under its 16 um pad.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pitch      50.0
set pad_points {-6.0 0.0 6.0}
# The rows are centred on the die height, and a row of bumps stands
# wherever its 16 um pad fits. With a quarter pitch kept clear at the edge,
# VDD's last row stood 51 um below the north band, where run T33 read its
# worst drop (3.34% at clk_sram_2, y = 326.4 um), and rows counted from the
# south edge left it 44 um below the north edge of the 319.44 um die.
set pad_half   8.0

proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $straps
}

set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set rows    [expr {int(($height - 2 * $pad_half) / $pitch) + 1}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2.0}]

set out [open $::env(TOP_BUMPS) w]
puts $out "# Written by flow/scripts/top_bumps.tcl from [file tail $::env(TOP_ODB)]"
foreach net {VDD VSS} first {1 2} offset {0.0 25.0} {
    set straps [lsort -integer -index 0 [m9_straps $net]]
    if {[llength $straps] == 0} {
        utl::error FLW 960 "no M9 strap on $net"
    }
    set points {}
    for {set index $first} {$index < [llength $straps]} {incr index 2} {
        lassign [lindex $straps $index] x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
        for {set y [expr {$first_y + $offset}]} {$y + $pad_half <= $height} {set y [expr {$y + $pitch}]} {
            foreach step $pad_points {
                set point_y [expr {min(max($y + $step, $y0 / $dbu + 1.0), $y1 / $dbu - 1.0)}]
                lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            }
        }
    }
    puts $out "sources.$net = \["
    foreach point $points {
        puts $out "    $point,"
    }
    puts $out "\]"
    utl::info FLW 961 "$net: [expr {[llength $points] / 3}] bumps"
}
close $out
