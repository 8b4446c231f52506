# ----------------------------------------------------------------------------
# top_post_cts.tcl                            SRAM clocks, balance and repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] top_clock_procs.tcl]

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock gate above a leaf net, through buffers that drive nothing else,
# or an empty string
proc leaf_gate {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^BUF} $master]} {
            return ""
        }
        set input [[$inst findITerm A] getNet]
        set loads 0
        foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            return ""
        }
        set net $input
    }
}

# Mean rising clock arrival over the pins that the clock reaches, or an
# empty string. Registers behind a clock gate that the timer cannot pass
# read -INF.
proc mean_arrival {pins} {
    set sum   0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# The trunk hook's nets and pins, found again by name, so that this step
# can also run on a saved database
set top_tap_nets [lsort [lmap net [$block getNets] {
    if {![regexp {^clk_tap_top[0-9]+_clock$} [$net getName]]} continue
    $net getName
}]]
set top_mux_input ""
foreach iterm [[$block findNet clk_trunk_root_clock] getITerms] {
    if {![$iterm isOutputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
        set top_mux_input $iterm
    }
}

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Leaf nets of the top tree: nets below the top taps that drive registers.
# The register clock pins below each tap, through clock gates too, are kept
# for the balance below, and the ungated leaves take the SRAM clocks.
set leaves {}
foreach tap $top_tap_nets {
    set tap_pins($tap) {}
    set frontier [list [list $tap 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] name gated
        set net [$block findNet $name]
        set frontier [lrange $frontier 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set next   [output_net [$iterm getInst]]
            if {[string match ICG* [$master getName]]} {
                if {$next ne "NULL"} {
                    lappend frontier [list [$next getName] 1]
                }
            } elseif {[$master isSequential]} {
                set drives_register 1
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend tap_pins($tap) $pin
                lappend leaf_pins($name) $pin
            } elseif {[regexp {^(BUF|INV)} [$master getName]] && $next ne "NULL"} {
                lappend frontier [list [$next getName] $gated]
            }
        }
        if {$drives_register && !$gated} {
            lappend leaves [list $net [iterm_centre [$net getFirstOutput]]]
        }
    }
}

set sram_buffers 0
set sram_clock_master [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set inst_name [$inst getName]
    set iterm [$inst findITerm clk]
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [lindex $leaf 1] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    # Hung on the leaf itself, the SRAM clock came 70 to 170 ps after the
    # registers' (run T23), from the leaf's wire out to the macro edge and
    # the clock pin's load, and its inputs missed hold by up to 149 ps at
    # FF. A buffer of its own beside the pin, driven from the leaf buffer's
    # input, puts the SRAM on the level of the leaf buffers. It is made in
    # the database, since insert_buffer stops on the parasitics of the pin
    # just moved (EST-0104).
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name   clk_sram_[incr sram_buffers]
    set buffer [odb::dbInst_create $block $sram_clock_master $name]
    set net    [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -2 : 2}]
    $buffer setLocation [expr {$x + $side * $dbu}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 930 "$inst_name clock from [$parent getName], leaf [$best getName] [expr {$best_distance / $dbu}] um away"
}
global_connect

# ============================================================================
# Propagated clocks and port budgets
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Top taps against each other
# ============================================================================

# The tree builder balances each tap's tree alone. An early tap gets delay
# buffers at its input until every tap is within TOP_BALANCE_PS of the
# latest tap as first measured. The target stays fixed: in run T42 it was
# taken again each round, a buffer (about 37 ps) took tap 0 past the
# others, and four rounds raised every tap from 459.0 to about 495 ps.
for {set round 0} {$round < 20} {incr round} {
    set means {}
    foreach tap $top_tap_nets {
        lappend means [mean_arrival $tap_pins($tap)]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$means]
    }
    utl::info FLW 934 "top taps: [lmap mean $means {format %.1f $mean}] ps"
    set early 0
    foreach tap $top_tap_nets mean $means {
        if {$mean < $latest - $::env(TOP_BALANCE_PS)} {
            set cell [string map {_clock {}} $tap]
            set load [[$block findInst $cell] findITerm A]
            lassign [iterm_centre $load] x y
            named_buffer $::env(TOP_DELAY_BUFFER) ${cell}_delay$round [[$load getNet] getName] [list $load] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]
            incr early
        }
    }
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}

# ============================================================================
# Register leaves against each other
# ============================================================================

# Given a net list, the tree builder leaves gated branches unbalanced, so a
# register behind a clock gate sees its edge about one gate after its
# ungated neighbours. Every leaf more than TOP_BALANCE_PS ahead of the 90th
# percentile of the leaves gets a buffer, one round at a time. An ungated
# leaf gets it in front of its registers, and clock gates on that leaf stay
# ahead of it, so that the branches behind them keep their arrival. A leaf
# below a clock gate gets it in front of the gate's clock pin, so that the
# gate and its registers move together and the enable keeps its cycle.
set leaf_buffers 0
for {set round 0} {$round < $::env(TOP_LEAF_ROUNDS)} {incr round} {
    set means {}
    foreach net [array names leaf_pins] {
        set mean [mean_arrival $leaf_pins($net)]
        if {$mean ne ""} {
            lappend means [list $net $mean]
        }
    }
    set sorted [lsort -real -index 1 $means]
    # The target is the first round's 90th percentile. Taken again each
    # round, it rose with the buffers just added (run T42: 509.5 to
    # 535.8 ps in four rounds), and the whole register tree with it.
    if {$round == 0} {
        set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}] 1]
    }
    utl::info FLW 938 [format "leaves: %d, mean arrival %.1f to %.1f ps, target %.1f ps" [llength $sorted] \
        [lindex $sorted 0 1] [lindex $sorted end 1] $target]
    set early 0
    foreach entry $sorted {
        lassign $entry name mean
        if {$mean >= $target - $::env(TOP_BALANCE_PS)} {
            break
        }
        set net  [$block findNet $name]
        set gate [leaf_gate $net]
        if {$gate ne ""} {
            set loads [list [$gate findITerm CLK]]
            set name  [[[$gate findITerm CLK] getNet] getName]
        } else {
            set loads [lmap iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
                set iterm
            }]
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [pin_centre [lindex $loads 0]] x y
        named_buffer $::env(TOP_LEAF_BUFFER) clk_leaf_delay_$leaf_buffers $name $loads $x $y
        incr leaf_buffers
        incr early
    }
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}
utl::info FLW 939 "$leaf_buffers leaf delay buffers"

# ============================================================================
# Scan chains
# ============================================================================

# With the leaves final, the stitcher keeps each leaf's flops together, so
# that a scan path crosses between leaves only where the chain changes leaf.
source [file join [file dirname [info script]] top_scan.tcl]
estimate_parasitics -placement

# Repeaters on long output-port wires
source [file join [file dirname [info script]] top_port_repeaters.tcl]

# The stitched scan nets come after placement's repair, so a chain end
# reaches its scan_out buffer over a bare wire. In run T30 one drove
# 114.5 fF and missed fabric-mode setup at scan_out[35] by 1,238 ps.
repair_design_helper
estimate_parasitics -placement

# ============================================================================
# Top tree against the partitions' internal insertion
# ============================================================================

# Top registers must see fclk when the partitions' registers do: at the
# partition pin plus the insertion inside the partition, read from the
# partition database that the views were written from.
if {![file exists $::env(TOP_PORT_LATENCY)]} {
    utl::error FLW 931 "no partition insertion file $::env(TOP_PORT_LATENCY): run make top-port-latency"
}
source $::env(TOP_PORT_LATENCY)

set port_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm fclk] ne "NULL"} {
        lappend port_pins [get_pins [$inst getName]/fclk]
    }
}
set top_pins {}
foreach pin [all_registers -clock_pins -clock fclk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend top_pins $pin
    }
}

# One delay buffer at a time at the root of whichever side is early, until
# the two means are within TOP_PORT_BALANCE_PS or the early side changes.
# Delay on the partition side comes out of the trunk's 230 ps, so the
# tolerance is left at less than half the 100 ps skew budget between fclk
# and pclk registers rather than at zero.
set added 0
set previous_sign 0
while {1} {
    set port_mean [expr {[mean_arrival $port_pins] + $port_fclk_latency_ps}]
    set top_mean  [mean_arrival $top_pins]
    set difference [expr {$port_mean - $top_mean}]
    utl::info FLW 932 [format "partition registers %.1f ps, top registers %.1f ps" $port_mean $top_mean]
    set sign [expr {$difference > 0 ? 1 : -1}]
    if {abs($difference) < $::env(TOP_PORT_BALANCE_PS) || $sign == -$previous_sign || $added >= 40} {
        break
    }
    set previous_sign $sign
    # The mux input is one small pin. The partition side drives both level 2
    # wires, which only a trunk buffer can do without a slow edge.
    if {$difference > 0} {
        set loads [list $top_mux_input]
        set cell  $::env(TOP_DELAY_BUFFER)
    } else {
        set loads [lmap cell {clk_trunk_l2_west clk_trunk_l2_east} {[$block findInst $cell] findITerm A}]
        set cell  $::env(TOP_CLOCK_BUFFER)
    }
    lassign [iterm_centre [lindex $loads 0]] x y
    set name [named_buffer $cell clk_balance_$added [[[lindex $loads 0] getNet] getName] \
        $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
    [$block findInst clk_balance_$added] setDoNotTouch 1
    [$block findNet $name] setDoNotTouch 1
    incr added
    estimate_parasitics -placement
}
utl::info FLW 933 "$added balance buffers"

# ============================================================================
# Shift-mode branch of the APB registers
# ============================================================================

# In shift both DFT muxes pass scan_clk, but the fclk branch then runs
# through the whole top tree, which is delayed to the partitions, while the
# apb_clk branch has a tree of two levels. In run T33 the APB registers saw
# scan_clk about 760 ps before the fclk-branch registers at SS, and every
# APB-to-fclk crossing and APB output missed shift-mode hold by 400 to
# 640 ps. Data-path delay cannot repair that: the crossings keep a 1 ns
# bound in the functional modes. The apb mux's scan input gets delay
# buffers instead, which no functional clock passes, until its registers
# are within TOP_SHIFT_BALANCE_PS of the fclk-branch registers; the shift
# hold step (top_shift_hold.tcl) repairs the rest. The flow SDC has no
# clock on scan_clk, so a probe clock is made for the measurement with
# scan_mode at 1, and both are undone after it.
set apb_pins {}
foreach pin [all_registers -clock_pins -clock apb_clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend apb_pins $pin
    }
}
set apb_mux_scan [[$block findInst u_apb_clk_mux/u_cell] findITerm B1]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name shift_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
estimate_parasitics -placement
set shift_delays 0
while {1} {
    set fclk_branch [mean_arrival $top_pins]
    set apb_branch  [mean_arrival $apb_pins]
    if {$fclk_branch eq "" || $apb_branch eq ""} {
        utl::error FLW 946 "scan_clk reaches no register of the fclk or apb_clk branch in the probe"
    }
    set gap [expr {$fclk_branch - $apb_branch}]
    utl::info FLW 945 [format "shift: fclk branch %.1f ps, apb_clk branch %.1f ps, %d delay buffers" \
        $fclk_branch $apb_branch $shift_delays]
    if {$gap < $::env(TOP_SHIFT_BALANCE_PS) || $shift_delays >= 80} {
        break
    }
    lassign [iterm_centre $apb_mux_scan] x y
    for {set i 0} {$i < min(4, max(1, int($gap / 50)))} {incr i} {
        set name [named_buffer $::env(TOP_DELAY_BUFFER) shift_apb_delay_$shift_delays \
            [[$apb_mux_scan getNet] getName] [list $apb_mux_scan] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
        [$block findInst shift_apb_delay_$shift_delays] setDoNotTouch 1
        [$block findNet $name] setDoNotTouch 1
        incr shift_delays
    }
    estimate_parasitics -placement
}
delete_clock [get_clocks shift_probe]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair and legalization
# ============================================================================

detailed_placement
estimate_parasitics -placement
# The balanced and stitched tree before any timing repair, from which a
# repair can be tried again in a session of its own
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ============================================================================
# Test-mode nets
# ============================================================================

# The flow SDC holds scan_mode at 0, so repair_design leaves its net alone:
# in run T33 it reached the DFT clock muxes, the reset bypasses and all
# eight partitions unbuffered, at 12.44 ns of slew. It is repaired with the
# case analysis lifted, which is then set again.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

source [file join [file dirname [info script]] top_tree_repair.tcl]
top_tree_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supply pins of dont_touch cells
# global_connect skips dont_touch instances (ODB-0383), which would leave
# the trunk, balance and clock port buffers without supply.
set vdd  [$block findNet VDD]
set vss  [$block findNet VSS]
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
            continue
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [expr {$type eq "POWER" ? $vdd : $vss}]
        $inst setDoNotTouch $dont_touch
        incr tied
    }
}
utl::info FLW 944 "$tied supply pins of dont_touch cells connected"

# ============================================================================
# Clock figures after repair
# ============================================================================

set arrivals {}
foreach pin $top_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
utl::info FLW 936 [format "top registers: %d, fclk arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
foreach pin $port_pins {
    utl::info FLW 937 [format "%s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

report_worst_slack -max
report_worst_slack -min
report_tns
