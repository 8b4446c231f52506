# ----------------------------------------------------------------------------
# top_eco.tcl                                 Timing ECO on the routed top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction when a run has left one, else the router's.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TOP_ECO_SPEF)] && [file exists $::env(TOP_ECO_SPEF)]} {
    read_spef $::env(TOP_ECO_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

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
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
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

# Wires of every net with a new or resized cell on it are routed again.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
utl::info FLW 950 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"
global_route -end_incremental

# ============================================================================
# Detailed route, fill and supplies
# ============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
