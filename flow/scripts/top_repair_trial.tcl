# ----------------------------------------------------------------------------
# top_repair_trial.tcl                  Setup repair tried on the built tree
# ----------------------------------------------------------------------------
# Reads the tree step's 4_1_pre_repair.odb (balanced, stitched, no timing
# repair), repairs it as the tree step does (top_tree_repair.tcl), and
# reports fabric-mode slack of the flow SDC before and
# after, with the failing endpoints grouped by the register or port that
# starts their worst path. The result goes to 4_1_repair_trial.odb; the
# flow's own 4_cts.odb is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair.odb 3_place.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Start points of the failing endpoints, grouped by register or port name
# without its bit index
proc start_groups {tag} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set count [dict create]
    set worst [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        regsub {/[A-Z0-9]+$} $start {} start
        regsub {\$[^/]*$} $start {} start
        regsub -all {\[[0-9]+\]} $start {} start
        set slack [get_property $path slack]
        dict incr count $start
        if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
            dict set worst $start $slack
        }
    }
    set rows {}
    dict for {start slack} $worst {
        lappend rows [list $start [dict get $count $start] $slack]
    }
    set rows [lsort -real -index 2 $rows]
    utl::info FLW 960 [format "%s: %d failing endpoints in %d start groups" $tag [llength $paths] [llength $rows]]
    foreach row [lrange $rows 0 24] {
        utl::info FLW 961 [format "%s %-60s %6d %9.1f" $tag {*}$row]
    }
}

proc figures {tag} {
    utl::info FLW 962 [format "%s setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $tag \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

figures before
start_groups before

set start_time [clock seconds]
source [file join [file dirname [info script]] top_tree_repair.tcl]
top_tree_repair
utl::info FLW 963 "repair took [expr {[clock seconds] - $start_time}] s"
detailed_placement
estimate_parasitics -placement
figures repaired
start_groups repaired

report_checks -path_delay max -fields {fanout cap slew} -digits 1
write_db $::env(RESULTS_DIR)/4_1_repair_trial.odb
