# ----------------------------------------------------------------------------
# top_pins.tcl                                Block pins by interface and edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

set die      [$block getDieArea]
set die_xmax [expr {double([$die xMax]) / $dbu}]
set die_ymax [expr {double([$die yMax]) / $dbu}]

proc layer_width {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly over one edge segment, alternating between two layers.
proc spread_pins {names edge from to layers} {
    global die_xmax die_ymax
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set width    [layer_width $layer]
        set position [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            north { set location [list $position $die_ymax]; set size [list $width 0.4] }
            south { set location [list $position 0.0];       set size [list $width 0.4] }
            west  { set location [list 0.0 $position];       set size [list 0.4 $width] }
            east  { set location [list $die_xmax $position]; set size [list 0.4 $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Partition pins with a port of their own
# ============================================================================

# The PHY, lclk, link reset and chain-end pins of each partition get their
# top pin straight across the nearer die edge, on the same vertical layer:
# the PHY pins on the south edge under the partition, the chain ends on the
# north edge above it. Chain ends gathered in the north-west corner took
# 580 um of wire from the farthest partition (run T31).
set row_ports {}
for {set i 0} {$i < 8} {incr i} {
    set inst   [$block findInst u_port$i]
    set middle [expr {double([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^(phy_|lclk$|link_rst_n$|scan_in|scan_out)} [$mterm getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set bbox  [$iterm getBBox]
        set x     [expr {double([$bbox xMin] + [$bbox xMax]) / 2 / $dbu}]
        set y     [expr {[$bbox yMin] > $middle ? $die_ymax : 0.0}]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
                -pin_size [list [layer_width $layer] 0.4] -force_to_die_boundary
            lappend row_ports [$bterm getName]
        }
    }
}

# ============================================================================
# Pass-through pins
# ============================================================================

# mc_in on the west and mc_out on the east edge, at partition-row height.
set row_bottom $::env(SOUTH_STRIP)
set row_top    [expr {$row_bottom + [[[$block findInst u_port0] getMaster] getHeight] / double($dbu)}]
spread_pins [concat [port_names mc_in_data*] [port_names mc_in_side*]] west $row_bottom $row_top {M4 M6}
spread_pins [concat [port_names mc_out_data*] [port_names mc_out_side*]] east $row_bottom $row_top {M4 M6}

# ============================================================================
# North edge
# ============================================================================

# fclk at the centre, control pins and the top's own chain ends west of it,
# the ring-stop channels on both sides.
set centre [expr {$die_xmax / 2}]
place_pin -pin_name fclk -layer M5 -location [list $centre $die_ymax] \
    -pin_size [list [layer_width M5] 0.4] -force_to_die_boundary

set control {}
foreach name [concat [port_names scan_*] [port_names apb_*] [port_names fabric_rst_n]] {
    if {$name ni $row_ports} {
        lappend control $name
    }
}
set west_ring [concat [port_names ring_cmd_*] [port_names ring_snp_*] [port_names ring_lresp_*] [port_names ring_cresp_*]]
set east_ring [concat [port_names ring_rdata_*] [port_names ring_wdata_*]]

spread_pins $control   north 10.0 [expr {0.3 * $die_xmax}] {M5 M7}
spread_pins $west_ring north [expr {0.3 * $die_xmax}] [expr {$centre - 2.0}] {M5 M7}
spread_pins $east_ring north [expr {$centre + 2.0}] [expr {$die_xmax - 10.0}] {M5 M7}
