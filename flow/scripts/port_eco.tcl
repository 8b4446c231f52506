# ----------------------------------------------------------------------------
# flow/scripts/port_eco.tcl                 Hold and slew ECO on the routed block
# ----------------------------------------------------------------------------
# Reads the routed partition with the extracted parasitics of each corner,
# repairs what is left, and routes only the nets that changed. The result
# is 6_1_fill.odb of the ECO variant, which the flow's final report and GDS
# steps then finish.
source [file join [file dirname [info script]] port_liberty.tcl]

read_db $::env(SFL_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(SFL_ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SFL_ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Before
# ============================================================================
proc eco_summary {label} {
  puts [format "ECO %-6s setup WNS %7.1f ps  hold WNS %7.1f ps  slew %d  cap %d" $label \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
eco_summary before

# ============================================================================
# Repair
# ============================================================================
# Unchanged cells stay LOCKED through legalization, so that only new and
# resized cells move, and are PLACED again after it.
remove_fillers
source [file join [file dirname [info script]] port_fastroute.tcl]
global_route -start_incremental

source [file join [file dirname [info script]] eco_nets.tcl]

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [eco_net_pins $net]
  }
}

source [file join [file dirname [info script]] port_scan_clk_buffer.tcl]

# One sign-off SDC per round (PORT_ECO_SDC): a second SDC read into the
# same session would keep the first one's disabled arcs and reference pins.
repair_design -slew_margin 10 -cap_margin 10

# A round in a functional mode repairs setup first, by sizing and buffers
# within its margin (run P18: -7.4 ps at SS in fabric mode on three
# endpoints behind the PHY receive register).
if {[info exists ::env(SFL_ECO_SETUP_MARGIN)] && $::env(SFL_ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(SFL_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
  eco_summary setup
}

source [file join [file dirname [info script]] port_hold.tcl]
port_repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires, so that the router
# takes them up again from their new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 960 "ECO: $rerouted nets to route again"
global_route -end_incremental

# The router can stop with DRT-1231 on a pin whose net the ECO did not
# touch, where a new cell now stands beside its old access (runs P9 and
# P13). The error reaches Tcl without the pin's name, so make port-eco reads
# the names from the log and runs the ECO again with SFL_ECO_ACCESS_PINS_FILE,
# whose nets then lose their wires too.
set access_file [expr {[info exists ::env(SFL_ECO_ACCESS_PINS_FILE)] ? $::env(SFL_ECO_ACCESS_PINS_FILE) : ""}]
foreach pair [eco_reroute_access_pins $access_file] {
  lassign $pair pin_name net_name
  utl::info FLW 966 "DRT-1231 on $pin_name in an earlier round: net $net_name routed again"
}
detailed_route -output_drc $::env(SFL_ECO_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# After
# ============================================================================
eco_summary after
write_db  $::env(SFL_ECO_DIR)/6_1_fill.odb
write_sdc $::env(SFL_ECO_DIR)/6_1_fill.sdc
