# ----------------------------------------------------------------------------
# top_gate_split.tcl                          Clock gates cloned by location
# ----------------------------------------------------------------------------
# Synthesis gives each enable one clock gate, up to 139 registers over
# 130 um in the line buffer and the ring-stop queues. The tree builder then
# grows a subtree below the gate, whose clock pin sees the edge one subtree
# earlier than its registers (273 ps in run T33), and every enable path
# loses that time. Each gate is cloned here, one clone for each group of at
# most TOP_GATE_SINKS registers that lie together, and the clone is placed
# at its group's centre, so that the gates sit at the leaves of the main
# tree and drive their registers directly or through one buffer.
# A group also spreads over at most TOP_GATE_SPAN_UM: in run T43 a clone of
# a line-buffer gate had 24 registers over 80 by 60 um, and the two
# buffers below it gave 121 register clock pins 137.4 ps of slew at TT,
# against signoff's 60 ps.

source [file join [file dirname [info script]] clock_build_procs.tcl]

set block [ord::get_db_block]
set limit $::env(TOP_GATE_SINKS)
set span  [expr {round($::env(TOP_GATE_SPAN_UM) * [$block getDbUnitsPerMicron])}]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set clones 0
set split  0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list [$iterm getId] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [location_split $sinks $limit $span]
    if {[llength $groups] == 1} {
        continue
    }
    incr split

    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set number 0
    foreach group $groups {
        incr number
        lassign [location_centre $group] x y

        # The first group keeps the gate and its net
        if {$number == 1} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            continue
        }

        set name  "[$gate getName]_split$number"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        set net   [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$clone findITerm CLK] connect $clock
        [$clone findITerm ENA] connect $enable
        if {$test ne "NULL"} {
            [$clone findITerm SE] connect $test
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [odb::dbITerm_getITerm $block [lindex $sink 0]]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
# Every gate, clone or not, becomes TOP_GATE_CELL: the RTL's ICGx1 in RVT
# took 75 to 146 ps from its clock pin to its registers at SS on the clones
# of run T36.
set gate_master [[ord::get_db] findMaster $::env(TOP_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

global_connect
utl::info FLW 950 "$split clock gates over $limit registers or [ord::dbu_to_microns $span] um, $clones clones added"
