# ----------------------------------------------------------------------------
# top_clock_procs.tcl                         Helpers of the clock-tree hooks
# ----------------------------------------------------------------------------
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# A buffer on net, driving the given loads from (x, y), and its output net
# name. insert_buffer appends a number to the names that it is given, so
# the buffer and its net are renamed after it. Verilog gives instances and
# nets one name space, hence the net's suffix.
proc named_buffer {cell name net loads x y} {
    set block [ord::get_db_block]
    set pins  {}
    set first ""
    set held  {}
    foreach iterm $loads {
        if {![$iterm isOutputSignal]} {
            lappend pins [get_pins [pin_name $iterm]]
            if {$first eq ""} {
                set first $iterm
            }
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend held [$iterm getInst]
            }
        }
    }
    if {$first eq ""} {
        utl::error FLW 924 "no load for clock buffer $name"
    }

    # insert_buffer refuses a dont_touch net or load, so the trunk's own
    # cells and nets are released for the insertion and held again after.
    set db_net [$block findNet $net]
    if {[$db_net isDoNotTouch]} {
        lappend held $db_net
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
    foreach object $held {
        $object setDoNotTouch 1
    }

    set new_net [$first getNet]
    [[$new_net getFirstOutput] getInst] rename $name
    $new_net rename ${name}_clock
    lappend ::clock_trunk_cells $name
    return ${name}_clock
}

proc trunk_buffer {name net loads x y} {
    return [named_buffer $::env(TOP_CLOCK_BUFFER) $name $net $loads $x $y]
}
