# ----------------------------------------------------------------------------
# top_bumps.tcl                               Supply bump feed points on M9
# ----------------------------------------------------------------------------
# Bumps of each rail stand on a 50 um grid over its own M9 straps, and the
# VSS columns and rows fall between the VDD ones. A bump feeds each strap of
# its rail under its 16 um pad at three points.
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

# A bump's pad lands on every strap of its rail under it: with the straps
# every 6.4 um (top_pdn.tcl) that is two or three of them. The columns keep
# the 50 um pitch of the 25 um grid before it: VDD's 25 um east of its first
# strap and VSS's 50 um, so that the two rails' columns alternate.
set out [open $::env(TOP_BUMPS) w]
puts $out "# Written by flow/scripts/top_bumps.tcl from [file tail $::env(TOP_ODB)]"
foreach net {VDD VSS} column_offset {25.0 50.0} offset {0.0 25.0} {
    set straps [lsort -integer -index 0 [m9_straps $net]]
    if {[llength $straps] == 0} {
        utl::error FLW 960 "no M9 strap on $net"
    }
    lassign [lindex $straps 0] x0 x1
    set first_x [expr {($x0 + $x1) / 2.0 / $dbu + $column_offset}]
    set points {}
    set bumps 0
    for {set column $first_x} {$column + $pad_half <= $width} {set column [expr {$column + $pitch}]} {
        set under {}
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$x0 / double($dbu) >= $column - $pad_half && $x1 / double($dbu) <= $column + $pad_half} {
                lappend under $strap
            }
        }
        if {[llength $under] == 0} {
            utl::error FLW 962 "no $net strap under the bump column at x = $column um"
        }
        for {set y [expr {$first_y + $offset}]} {$y + $pad_half <= $height} {set y [expr {$y + $pitch}]} {
            incr bumps
            foreach strap $under {
                lassign $strap x0 x1 y0 y1
                set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
                foreach step $pad_points {
                    set point_y [expr {min(max($y + $step, $y0 / $dbu + 1.0), $y1 / $dbu - 1.0)}]
                    lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                }
            }
        }
    }
    puts $out "sources.$net = \["
    foreach point $points {
        puts $out "    $point,"
    }
    puts $out "\]"
    utl::info FLW 961 "$net: $bumps bumps, [llength $points] feed points"
}
close $out
