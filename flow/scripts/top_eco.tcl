# ----------------------------------------------------------------------------
# top_eco.tcl                                 Timing ECO on the routed top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# The final step's extraction (TOP_ECO_SPEF), else one of its own. An
# extraction reaches the timer only through a SPEF: run T43's first ECO
# extracted without reading one back, timed bare wires and read +59.1 ps
# where sign-off read -241.8 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(TOP_ECO_SPEF)] || ![file exists $::env(TOP_ECO_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::env(TOP_ECO_SPEF) $::env(RESULTS_DIR)/6_0_eco_source.spef
    write_spef $::env(TOP_ECO_SPEF)
}
read_spef $::env(TOP_ECO_SPEF)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair with unchanged cells held
# ============================================================================

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    set place_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

source [file join [file dirname [info script]] eco_nets.tcl]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [eco_net_pins $net]
    }
}

# The top's cell list (TOP_DONT_USE) holds here as at every other step, and
# the HB delay cells are freed for the hold repair alone, as in the tree
# step. Without set_dont_use, run T43's ECO let repair_design buffer long
# wires with HB1xp67 (581 of its wire and slew buffers): sign-off then read
# -328.3 ps at SS behind wire69999 and 0.97 ns of slew on clock-gate SE pins
# behind wire70703, where the ECO's own timing, which had no parasitics for
# the new nets, read -48.3 ps.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
source [file join [file dirname [info script]] top_tree_repair.tcl]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
top_input_nets_hold 1
repair_timing_helper -hold
top_input_nets_hold 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup -max_passes $::env(TOP_REPAIR_PASSES)

# New and resized cells move; every other cell stays where it was routed.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed, moved or were resized is routed again from
# its guides. Run T43's first ECO looked only at the nets of new and resized
# cells and counted none with a wire left.
set touched 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wired
        }
        incr touched
    }
}
utl::info FLW 950 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again ($wired with wires taken off)"

# The routed database leaves the global router no spare capacity, and the
# first ECO of run T43 stopped here with GRT-0116: the detailed router
# takes the few congested cells.
global_route -end_incremental -allow_congestion

# ============================================================================
# Checkpoint
# ============================================================================

# The router runs in top_eco_route.tcl, from this checkpoint, so that a
# round that stops on DRT-1231 restarts there and not from the repair. The
# cells as they were routed go beside it: the route script compares them
# with the checkpoint to find the cells that the repair added, resized or
# moved.
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_placed.sdc
set out [open $::env(RESULTS_DIR)/6_0_eco_before.txt w]
dict for {name master} $before {
    puts $out [list $name $master {*}$place_before($name)]
}
close $out
