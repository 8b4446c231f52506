# ----------------------------------------------------------------------------
# top_macros.tcl                              Partition slots and SRAM row
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set die      [$block getDieArea]
set die_xmax [expr {double([$die xMax]) / $dbu}]
set die_ymax [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Partition slots S0 to S7
# ============================================================================

# Folded port order, so that port i and port i+1 are never more than two
# slots apart.
set slot_order {u_port0 u_port7 u_port1 u_port6 u_port2 u_port5 u_port3 u_port4}

lassign [master_size u_port0] port_width port_height
set slot_x $::env(SLOT_EDGE)
set slot_y $::env(SOUTH_STRIP)

foreach name $slot_order {
    place_macro -macro_name $name -location [list $slot_x $slot_y] -orientation R0
    set slot_x [expr {$slot_x + $port_width + $::env(SLOT_CHANNEL)}]
}

# Channels keep the pass-through stages, clock taps and repeaters. A soft
# blockage keeps global placement from filling them with top logic spilling
# down from the register band. A partial one (25%) also bound the detailed
# placer, which then failed to legalize the port buffers (DPL-0036).
for {set slot 0} {$slot < 7} {incr slot} {
    set west [[$block findInst [lindex $slot_order $slot]] getBBox]
    set east [[$block findInst [lindex $slot_order [expr {$slot + 1}]]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
}

# ============================================================================
# Partition pin strip
# ============================================================================

# Each partition has about 500 pins on M3 and M5 along its north edge, whose
# wires leave northwards through the band. In run T26 the band's cells stood
# right up to them, and the detailed router's first pass left 500 to 960
# violations a 20 x 15 um tile (most of them M2 end-of-line keep-outs) in
# the band's lowest 15 um. A partial blockage over the strip above each
# partition keeps the cell density there at PORT_PIN_STRIP_DENSITY percent,
# so that the cells that drive or read those pins leave room for the pins'
# wires.
if {$::env(PORT_PIN_STRIP) > 0} {
    foreach name $slot_order {
        set box [[$block findInst $name] getBBox]
        set strip [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
            [expr {[$box yMax] + round($::env(PORT_PIN_STRIP) * $dbu)}]]
        $strip setMaxDensity $::env(PORT_PIN_STRIP_DENSITY)
    }
    utl::info FLW 951 "pin strips of $::env(PORT_PIN_STRIP) um at $::env(PORT_PIN_STRIP_DENSITY)% above the partitions"
}

# ============================================================================
# SRAM row
# ============================================================================

# Every fakeram pin sits on its west edge. Line-buffer banks stand in
# face-to-face pairs, the west bank mirrored, with a gap for the rotator,
# crossbar and hold buffers. PCT and RT flank the row with their pins facing
# it.
set pair_gap    $::env(SRAM_PAIR_GAP)
set pair_space  4.0
set flank_gap   12.0
set sram_y      [expr {$slot_y + $port_height + $::env(REGISTER_BAND) + $::env(SRAM_HALO)}]

set banks [macros_of fakeram_256x128]
set pct   [macros_of fakeram_256x64]
set rt    [macros_of fakeram7_256x32]
if {[llength $banks] != 8 || [llength $pct] != 2 || [llength $rt] != 1} {
    error "expected 8 line-buffer banks, 2 PCT and 1 RT SRAMs, found [llength $banks], [llength $pct], [llength $rt]"
}

lassign [master_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $pair_gap}]
set row_width  [expr {4 * $pair_width + 3 * $pair_space}]
set row_x      [expr {($die_xmax - $row_width) / 2}]

# Line-buffer pairs
set x $row_x
foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $sram_y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $bank_width + $pair_gap}] $sram_y] -orientation R0
    set x [expr {$x + $pair_width + $pair_space}]
}

# PCT stacked west of the row, facing east. The two stand apart by
# pct_gap, taken from their halos, since rd_out[0] lies 48 nm above the
# macro's lower edge and the M4 obstruction covers the whole macro: abutted,
# the upper SRAM's rd_out[0] wire broke M4 spacing to the lower SRAM in
# every routed top (runs T33 and T43, the one router violation left).
set pct_gap 0.54
lassign [master_size [lindex $pct 0]] pct_width pct_height
set pct_x [expr {$row_x - $flank_gap - $pct_width}]
place_macro -macro_name [lindex $pct 0] -location [list $pct_x [expr {$sram_y - $pct_gap / 2}]] -orientation MY
place_macro -macro_name [lindex $pct 1] -location [list $pct_x [expr {$sram_y + $pct_height + $pct_gap / 2}]] \
    -orientation MY

# RT east of the row, facing west
place_macro -macro_name [lindex $rt 0] -location [list [expr {$row_x + $row_width + $flank_gap}] $sram_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
