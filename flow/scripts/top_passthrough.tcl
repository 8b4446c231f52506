# ----------------------------------------------------------------------------
# top_passthrough.tcl                         Pass-through stages in channels
# ----------------------------------------------------------------------------
# Each stage stands as two columns in its channel, bit by bit at the height
# of its pin, so that the bus crosses the partitions in straight M6 tracks.
# The registers are placed FIRM before global placement: fenced into
# regions instead, the 544-register regions made the placer diverge
# (GPL-0307).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bit position in pin order: data 0 to 511, then side 0 to 31.
proc bus_position {name} {
    if {![regexp {_(data|side)\\?\[([0-9]+)\\?\]} $name -> field bit]} {
        error "no bus bit in $name"
    }
    return [expr {$field eq "side" ? 512 + $bit : $bit}]
}

proc place_stage {stage pattern west_port east_port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set west  [[$block findInst $west_port] getBBox]
    set east  [[$block findInst $east_port] getBBox]

    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend registers [list [bus_position [$inst getName]] $inst]
        }
    }
    if {[llength $registers] != 544} {
        error "mc_$stage: found [llength $registers] registers, expected 544"
    }
    set registers [lsort -integer -index 0 $registers]

    # Rows that cross the channel, bottom to top
    set centre [expr {([$west xMax] + [$east xMin]) / 2}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $centre && [$box xMax] > $centre
            && [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
            lappend rows [list [$box yMin] [$row getOrient] [$row getSite]]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # Two columns, one site apart either side of the channel centre
    set site_width [[lindex $rows 0 2] getWidth]
    set width      [[[lindex $registers 0 1] getMaster] getWidth]
    set core_x     [[$block getCoreArea] xMin]
    set left_x     [expr {$core_x + (($centre - $width - $site_width - $core_x) / $site_width) * $site_width}]
    set right_x    [expr {$core_x + (($centre + $site_width - $core_x + $site_width - 1) / $site_width) * $site_width}]

    set count [llength $registers]
    set index 0
    foreach entry $registers {
        set inst [lindex $entry 1]
        lassign [lindex $rows [expr {$index * [llength $rows] / $count}]] y orient
        $inst setOrient $orient
        $inst setLocation [expr {$index % 2 ? $right_x : $left_x}] $y
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 911 "mc_$stage: $count registers placed between $west_port and $east_port"
}

# Stage 1 in channel S1/S2 and stage 2 in channel S5/S6. Stage 2 drives the
# mc_out ports directly, so synthesis may name it after them.
place_stage stage1 {(^|[./])stage1_(data|side)\\?\[} u_port7 u_port1
place_stage stage2 {(^|[./])(stage2|mc_out)_(data|side)\\?\[} u_port5 u_port3
