# ----------------------------------------------------------------------------
# top_control_tree.tcl                        Buffers on unbuffered input ports
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, and repair_design leaves
# their nets alone, so scan_mode reached all eight partition pins (28 fF
# each in their views) and the clock-mux selects on one bare net: 10.4 ns of
# slew at u_fclk_mux/u_select/A on the placed database of run T39, 12.44 ns
# in run T33. Each such port gets a buffer at its pin, and its loads, in
# pairs by location, a buffer each, fed from the port buffer by a chain of
# repeaters every TOP_PORT_REPEATER_UM.
source [file join [file dirname [info script]] clock_build_procs.tcl]

set block        [ord::get_db_block]
set repeater_gap [ord::microns_to_dbu $::env(TOP_PORT_REPEATER_UM)]
set buffer_cell  $::env(TOP_PORT_BUFFER)
set clock_ports  {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Placed location in microns, 2 um inside the core
proc control_location {x y} {
    set core   [[ord::get_db_block] getCoreArea]
    set margin [ord::microns_to_dbu 2.0]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Instance that drives an instance pin
proc control_driver {pin_name} {
    set split [string last / $pin_name]
    set inst  [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
    foreach iterm [[[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    utl::error FLW 983 "control tree: no driver for $pin_name"
}

# Ports to buffer
set control_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    lappend control_ports $bterm
}

set buffers 0
foreach bterm $control_ports {
    set net_name [[$bterm getNet] getName]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x   [$port_box xCenter]
    set port_y   [$port_box yCenter]

    # Loads in pairs by location
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 980 "control tree: [[$iterm getInst] getName] on $net_name is not placed"
        }
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }

    set group_index 0
    foreach group [location_split $loads 2] {
        lassign [location_centre $group] group_x group_y
        set pins [lmap load $group {lindex $load 0}]
        set name [string map {[ _ ] _} $net_name]_load$group_index
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [get_pins $pins] \
            -buffer_name $name -net_name ${name}_net -location [control_location $group_x $group_y]
        set driven [control_driver [lindex $pins 0]]
        incr buffers

        # Repeaters from the group back towards the port
        set length [expr {abs($port_x - $group_x) + abs($port_y - $group_y)}]
        set count  [expr {int(ceil(double($length) / $repeater_gap))}]
        for {set step 1} {$step < $count} {incr step} {
            set x [expr {$group_x + ($port_x - $group_x) * $step / $count}]
            set y [expr {$group_y + ($port_y - $group_y) * $step / $count}]
            insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [get_pins $driven/A] \
                -buffer_name ${name}_repeater -net_name ${name}_repeater_net -location [control_location $x $y]
            set driven [control_driver $driven/A]
            incr buffers
        }
        incr group_index
    }

    # Buffer at the pin
    insert_buffer -buffer_cell $buffer_cell -net $net_name -buffer_name [string map {[ _ ] _} $net_name]_port \
        -net_name [string map {[ _ ] _} $net_name]_port_net \
        -location [control_location $port_x $port_y]
    incr buffers
    utl::info FLW 981 "control tree: [$bterm getName], [llength $loads] loads in $group_index groups"
}
utl::info FLW 982 "control tree: $buffers buffers on [llength $control_ports] input ports"
