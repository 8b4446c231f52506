# ----------------------------------------------------------------------------
# top_eco_route.tcl                   Detailed route of the top's timing ECO
# ----------------------------------------------------------------------------
# Reads the checkpoint that top_eco.tcl writes after its repair and
# incremental global route, routes it, fills and writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_eco_placed.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Cells that the repair added, resized or moved
# ============================================================================
set in [open $::env(RESULTS_DIR)/6_0_eco_before.txt r]
while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    set before($name) [list $master $x $y $orient]
}
close $in

set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
        lappend changed $inst
    } else {
        lappend kept $inst
    }
}

# ============================================================================
# Wires taken off around them
# ============================================================================
# A routed pin beside a new or moved cell can lose its access point: the
# first full ECO of run T43 stopped after nine minutes of detailed routing
# with DRT-1231 on a scan flop's SE pin whose net the repair had not
# touched. Every signal net of an unchanged cell that stands within
# TOP_ECO_NEIGHBOUR_UM of a changed one, in its row or the rows above and
# below, is routed again from its guides. Clock nets keep their wires: they
# were balanced as routed.
set reach [expr {round($::env(TOP_ECO_NEIGHBOUR_UM) * $dbu)}]
set bin [expr {5 * $dbu}]
foreach inst $kept {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            lappend bins($bx,$by) $inst
        }
    }
}

set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists bins($bx,$by)]} {
                continue
            }
            foreach other $bins($bx,$by) {
                set ob [$other getBBox]
                if {[$ob xMax] >= $x0 && [$ob xMin] <= $x1 && [$ob yMax] > $y0 && [$ob yMin] < $y1} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}

proc eco_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set cleared 0
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [eco_clock_net $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
utl::info FLW 985 "ECO route: [llength $changed] cells added, resized or moved; [dict size $neighbours] unchanged cells beside them; $cleared of their nets routed again"

# ============================================================================
# Pins named by an earlier round's DRT-1231
# ============================================================================
# make top-eco-route writes the names of an earlier round's DRT-1231 pins
# to TOP_ECO_ACCESS_PINS_FILE (eco_nets.tcl).
source [file join [file dirname [info script]] eco_nets.tcl]
set access_file [expr {[info exists ::env(TOP_ECO_ACCESS_PINS_FILE)] ? $::env(TOP_ECO_ACCESS_PINS_FILE) : ""}]
foreach pair [eco_reroute_access_pins $access_file] {
    lassign $pair pin_name net_name
    utl::info FLW 986 "DRT-1231 on $pin_name in an earlier round: net $net_name routed again"
}

# ============================================================================
# Detailed route, fill and supplies
# ============================================================================
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO route: done"
