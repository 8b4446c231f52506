# ----------------------------------------------------------------------------
# top_tree_repair.tcl                     Timing repair on the top's tree
# ----------------------------------------------------------------------------
# Sourced by top_post_cts.tcl on the balanced and stitched tree, and by
# top_repair_trial.tcl on a saved copy of it. The flow SDC is read and the
# parasitics estimated when it starts; it leaves the flow SDC in place.
#
# In run T33 a hold repair that could cost setup put HB4 cells (122 ps
# each at SS) on input ports ahead of their input buffer, so that every
# load of ring_cmd_tag[0] carried the delay that its few capture registers
# needed, and setup went from -327 to -513 ps and TNS from -236,513 to
# -402,601 ps. Hold repair here never lets setup suffer.

proc top_tree_figures {tag} {
    utl::info FLW 966 [format "%s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $tag \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# The nets from input ports to their port buffers are held while hold is
# repaired, so that a hold cell goes behind the port buffer, next to the
# register that needs it. Run T43's sign-off found an HB4xp67 ahead of
# input1016 on mc_in_data[161]: it drove 33 fF with 777 ps of slew, and
# its path set the worst setup slack (-241.8 ps at SS).
proc top_input_nets_hold {hold} {
    set changed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {$hold && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::top_held_input_nets $net
            incr changed
        }
    }
    if {!$hold && [info exists ::top_held_input_nets]} {
        foreach net $::top_held_input_nets {
            $net setDoNotTouch 0
            incr changed
        }
        set ::top_held_input_nets {}
    }
    return $changed
}

proc top_tree_hold {args} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    top_input_nets_hold 1
    set failed [catch {repair_timing_helper -hold {*}$args -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]
    top_input_nets_hold 0
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    if {$failed} {
        error $message
    }
}

proc top_tree_repair {} {
    top_tree_figures "before repair"

    # Setup repair gets TOP_TREE_REPAIR_PASSES passes and no iteration
    # limit: with a limit of 40 it aborted in odb::dbDatabase::commitEco
    # (runs T17 and T18).
    if {$::env(TOP_TREE_REPAIR_PASSES) > 0} {
        repair_timing_helper -setup -max_passes $::env(TOP_TREE_REPAIR_PASSES)
        top_tree_figures "after setup repair"
    }

    # Hold repair may use the HB delay cells, which the platform's *xp*
    # pattern bars, as in the partition. With BUFx2 alone the 45 um band's
    # tree (run T21) reached the buffer limit at 20,218 buffers (RSZ-0060).
    # Without -allow_setup_violations, run T32 stopped at -19.5 ps after 105
    # buffers, on endpoints whose other paths miss setup (RSZ-0064).
    # Hold is repaired only within setup slack. A miss that setup cannot
    # pay for is left to its cause: the step that let hold cost setup took
    # 121 to 154 ps of worst setup slack in run T35.
    if {[catch {top_tree_hold} message]} {
        utl::warn FLW 967 "hold repair within setup slack stopped: $message"
    }
    top_tree_figures "after hold repair within setup slack"


    # Hold buffers leave slew misses that the routed database showed (T33:
    # 2,931 pins over at sign-off, among them HB cells and the input
    # buffers behind them). repair_design takes no buffer out, so hold is
    # kept; the last setup passes then work around the hold buffers without
    # removing them.
    estimate_parasitics -placement
    repair_design_helper
    if {$::env(TOP_LAST_SETUP_PASSES) > 0} {
        estimate_parasitics -placement
        repair_timing_helper -setup -skip_buffer_removal -max_passes $::env(TOP_LAST_SETUP_PASSES)
    }
    top_tree_figures "after the last repair"
}
