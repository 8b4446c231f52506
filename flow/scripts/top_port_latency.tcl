# ----------------------------------------------------------------------------
# top_port_latency.tcl                        Partition fclk insertion at SS
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

read_db $::env(PORT_ODB)
read_sdc $::env(PORT_SDC)
if {[info exists ::env(PORT_SPEF)] && [file exists $::env(PORT_SPEF)]} {
    read_spef $::env(PORT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Mean arrival of fclk at the registers that it clocks, from the partition's
# fclk pin, with the views' SDC and parasitics: the figure that the views'
# arcs carry.
set pins [all_registers -clock_pins -clock [get_clocks fclk]]
if {[llength $pins] == 0} {
    utl::error FLW 940 "no fclk register in $::env(PORT_ODB)"
}
set sum 0.0
set latest 0.0
set earliest 1e9
set counted {}
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string tolower $arrival] in {inf -inf}} {
        continue
    }
    lappend counted $arrival
    set sum      [expr {$sum + $arrival}]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
if {[llength $counted] == 0} {
    utl::error FLW 942 "no fclk arrival at any register clock pin"
}
set mean [expr {$sum / [llength $counted]}]

# A partition without its tree has unbuffered clock nets and arrivals of
# several ns that say nothing of the routed block. The top is then balanced
# to the plan's 330 ps inside the partition, and the file says so.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_cells
    }
}
set out [open $::env(TOP_PORT_LATENCY) w]
puts $out "# Written by flow/scripts/top_port_latency.tcl from $::env(PORT_ODB)"
if {$tree_cells == 0} {
    puts $out [format "# No clock tree in the partition (measured mean %.1f ps): the plan's budget" $mean]
    puts $out "set port_fclk_latency_ps 330.0"
    utl::warn FLW 943 "partition has no clock tree, the top is balanced to the 330 ps budget"
} else {
    puts $out [format "set port_fclk_latency_ps %.1f" $mean]
}
close $out
utl::info FLW 941 [format "partition fclk insertion over %d registers: mean %.1f ps, %.1f to %.1f ps" \
    [llength $counted] $mean $earliest $latest]
