# ----------------------------------------------------------------------------
# top_clock_trunk.tcl                         fclk H-tree and clock tap nets
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] top_clock_procs.tcl]

set ::clock_trunk_cells {}
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

# ============================================================================
# Control inputs without a port buffer
# ============================================================================

source [file join [file dirname [info script]] top_control_tree.tcl]

# ============================================================================
# Clock gates at the leaves
# ============================================================================

source [file join [file dirname [info script]] top_gate_split.tcl]

# ============================================================================
# Sinks of the fclk port
# ============================================================================

# The fclk port drives every partition's fclk pin and the top's DFT clock
# mux, behind which all top registers sit.
set fclk_net [[$block findBTerm fclk] getNet]
set port_taps {}
set mux_input {}
foreach iterm [$fclk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend port_taps $iterm
    } else {
        lappend mux_input $iterm
    }
}
if {[llength $port_taps] != 8 || [llength $mux_input] != 1} {
    utl::error FLW 920 "fclk drives [llength $port_taps] partition pins and [llength $mux_input] other pins, expected 8 and 1"
}
set mux_inst [[lindex $mux_input 0] getInst]
set top_clock_net ""
foreach iterm [$mux_inst getITerms] {
    if {[$iterm isOutputSignal]} {
        set top_clock_net [[$iterm getNet] getName]
    }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here and
# joined to the nearest register leaf after the tree (top_post_cts.tcl).
set held 0
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        [$inst findITerm clk] disconnect
        incr held
    }
}
utl::info FLW 921 "$held SRAM clock pins held off the tree"

# ============================================================================
# Trunk geometry
# ============================================================================

# Trunk buffers stand in the register band between the partition row and
# the SRAM row, the only band that is free of macros across the die. Level
# 3 sits above the channel between two partitions, level 2 between those
# pairs, and level 1 at the centre.
set port_taps [lsort -real -index 0 [lmap iterm $port_taps {list [lindex [pin_centre $iterm] 0] $iterm}]]
set port_top 0.0
foreach entry $port_taps {
    set box [[[lindex $entry 1] getInst] getBBox]
    set port_top [expr {max($port_top, [um [$box yMax]])}]
}
set band_y [expr {$port_top + $::env(REGISTER_BAND) / 2.0}]

set pair_x {}
foreach {west east} [lmap entry $port_taps {lindex $entry 0}] {
    lappend pair_x [expr {($west + $east) / 2}]
}
set half_x   [list [mean [lrange $pair_x 0 1]] [mean [lrange $pair_x 2 3]]]
set centre_x [mean $half_x]

# Three-level H-tree from a clock port to the partitions' pins of that
# clock, returning the tap nets. Other loads of the port (the top's DFT
# muxes) stay on the root buffer's net.
proc partition_trunk {prefix port y pair_x half_x centre_x} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]

    set taps {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend taps [list [lindex [pin_centre $iterm] 0] $iterm]
        }
    }
    set taps [lmap entry [lsort -real -index 0 $taps] {lindex $entry 1}]
    if {[llength $taps] != 8} {
        utl::error FLW 925 "$port reaches [llength $taps] partition pins, expected 8"
    }

    set box    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x  [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y  [um [$box yMin]]
    set root   [trunk_buffer ${prefix}_root [$net getName] [$net getITerms] $pin_x [expr {$pin_y - 3.0}]]
    set level1 [trunk_buffer ${prefix}_l1 $root $taps $centre_x $y]

    set level2 {}
    foreach side {west east} x $half_x first {0 4} {
        set loads [lrange $taps $first [expr {$first + 3}]]
        lappend level2 [trunk_buffer ${prefix}_l2_$side $level1 $loads $x $y]
    }

    set tap_nets {}
    foreach pair {0 1 2 3} {
        set loads  [lrange $taps [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        set parent [lindex $level2 [expr {$pair / 2}]]
        lappend tap_nets [trunk_buffer ${prefix}_tap$pair $parent $loads [lindex $pair_x $pair] $y]
    }
    return $tap_nets
}

# ============================================================================
# fclk and scan_clk trunks
# ============================================================================

# The top's DFT mux moves next to level 1 of the fclk trunk but hangs on the
# root, one buffer ahead of the partitions, because the top tree behind it
# has one level more than the trunk: the mux and its own root buffer.
$mux_inst setLocation [expr {round(($centre_x + 2.0) * $dbu)}] [expr {round($band_y * $dbu)}]

set port_tap_nets [partition_trunk clk_trunk fclk $band_y $pair_x $half_x $centre_x]

# The tree builder sees a single sink on scan_clk and leaves it unbuffered
# (CTS-0041), so it gets the same trunk. The flow's SDC has no clock on
# scan_clk, so placement buffered it as data: those buffers go first, and
# their loads return to the port net.
set scan_net [[$block findBTerm scan_clk] getNet]
set buffers  {}
set loads    {}
set frontier [list $scan_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend frontier [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_net
}
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
utl::info FLW 926 "scan_clk: [llength $buffers] placement buffers removed"

set scan_tap_nets [partition_trunk scan_trunk scan_clk [expr {$band_y - 3.0}] $pair_x $half_x $centre_x]

# ============================================================================
# Top register tree: level 2 and level 3 taps behind the mux
# ============================================================================

# The top's sinks are split at the same x positions as the partition taps,
# so each top tap serves the logic above its two partitions.
set bounds [list [lindex $half_x 0] $centre_x [lindex $half_x 1]]
array set quarter_sinks {0 {} 1 {} 2 {} 3 {}}
foreach iterm [[$block findNet $top_clock_net] getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set x [lindex [pin_centre $iterm] 0]
    set quarter [expr {($x >= [lindex $bounds 0]) + ($x >= [lindex $bounds 1]) + ($x >= [lindex $bounds 2])}]
    lappend quarter_sinks($quarter) $iterm
}
set halves [list [concat $quarter_sinks(0) $quarter_sinks(1)] [concat $quarter_sinks(2) $quarter_sinks(3)]]

# The mux is an AO22x1, too weak for the wires to level 2, so a trunk
# buffer stands beside it.
set top_root [trunk_buffer clk_top_root $top_clock_net [[$block findNet $top_clock_net] getITerms] \
    [expr {$centre_x + 4.0}] [expr {$band_y + 2.0}]]

set top_level2 {}
foreach side {west east} x $half_x half {0 1} {
    lappend top_level2 [trunk_buffer clk_top_l2_$side $top_root [lindex $halves $half] $x [expr {$band_y + 2.0}]]
}

set top_tap_nets {}
foreach quarter {0 1 2 3} {
    set parent [lindex $top_level2 [expr {$quarter / 2}]]
    lappend top_tap_nets [trunk_buffer clk_tap_top$quarter $parent $quarter_sinks($quarter) \
        [lindex $pair_x $quarter] [expr {$band_y + 2.0}]]
}
utl::info FLW 922 "top sinks per tap: [lmap q {0 1 2 3} {llength $quarter_sinks($q)}]"

# ============================================================================
# Port buffers of the other clocks
# ============================================================================

# lclk<i> runs straight up to its partition pin and apb_clk only feeds its
# DFT mux, so each gets a buffer at its pin.
set port_clock_nets {}
foreach port [concat [lmap i {0 1 2 3 4 5 6 7} {string cat lclk $i}] apb_clk] {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y     [expr {min(max($y, 3.0), [um [[$block getDieArea] yMax]] - 3.0)}]
    lappend port_clock_nets [named_buffer $::env(TOP_PORT_BUFFER) ${port}_buffer [$net getName] [$net getITerms] $x $y]
}

# ============================================================================
# Legalize and fix the trunk
# ============================================================================

detailed_placement
foreach name $::clock_trunk_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
$mux_inst setPlacementStatus FIRM

# ============================================================================
# Nets for the tree builder
# ============================================================================

# Every net below a tap gets a tree: the top taps, the apb_clk mux output
# and each clock gate's output below them, because a gated net that is not
# listed is left unbuffered.
foreach iterm [[$block findNet apb_clk_buffer_clock] getITerms] {
    if {![$iterm isOutputSignal]} {
        set apb_mux [$iterm getInst]
    }
}
set apb_clock_net ""
foreach iterm [$apb_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set apb_clock_net [[$iterm getNet] getName]
    }
}

set clock_nets [concat $top_tap_nets [list $apb_clock_net]]
set frontier   [concat $top_tap_nets [list $apb_clock_net]]
while {[llength $frontier]} {
    set net [$block findNet [lindex $frontier 0]]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend clock_nets [$gated getName]
            lappend frontier [$gated getName]
        }
    }
}

# The tree builder splits its net list at white space, so a name that Tcl
# has to quote (generate-block brackets) is never found (CTS-0056). Those
# gated nets are renamed.
set listed {}
foreach name [lsort -unique $clock_nets] {
    if {![regexp {^[A-Za-z0-9_/.]+$} $name]} {
        set net  [$block findNet $name]
        set name clk_gated_[llength $listed]
        $net rename $name
    }
    lappend listed $name
}
set clock_nets $listed
utl::info FLW 923 "[llength $clock_nets] clock nets handed to the tree builder"

# Trunk nets are clock nets for the global router, which keeps clock nets
# that drive no register on MIN_CLK_ROUTING_LAYER and above, and those that
# the tree builder does not take get twice the spacing to their neighbours.
# The tree builder applies no rule of its own (-apply_ndr none): run T43
# gave its root nets one, and global routing with overflow left then dropped
# one clock net's rule after each set of iterations and started again
# (GRT-0273), so top_route_layers.tcl took every rule off. It now keeps the
# trunk's.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach cell $::clock_trunk_cells {
    set net [[[$block findInst $cell] findITerm Y] getNet]
    $net setSigType CLOCK
    if {[$net getName] ni $clock_nets} {
        $net setNonDefaultRule $trunk_rule
        $net setDoNotTouch 1
    }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -buf_list $::env(TOP_TREE_BUFFERS) \
    -clk_nets $clock_nets]
