# ----------------------------------------------------------------------------
# flow/scripts/port_post_cts.tcl            Scan chains and repair on the tree
# ----------------------------------------------------------------------------
# Chains are stitched on the built tree, so that they keep the flops of one
# leaf together. Stitched by place alone before the tree, their hold repair
# ran out of buffers (RSZ-0060 at 6,439).
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
detailed_placement
utl::info FLW 942 "Placement violations after stitching: [check_placement -verbose]"

# With the tree built, the SDC counts port budgets from the propagated mean
# arrival. ORFS has unset SDC_FILE by this step, so the path comes as
# SFL_FLOW_SDC.
set ::clock_tree_built 1
source $::env(SFL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair stops after a bounded number of moves: on the first tree its
# full run hovered near -55 ps for over 800 moves.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(SFL_CTS_SETUP_MOVES) -skip_last_gasp -verbose

# Hold repair may use the HB delay cells, which the platform's *xp* pattern
# bars. With BUFx2 alone the PHY inputs took about 1,500 buffers in the
# rows along the south pins, and the detailed router did not clear them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# Tree and slack
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
