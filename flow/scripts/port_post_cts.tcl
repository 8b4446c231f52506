# ----------------------------------------------------------------------------
# flow/scripts/port_post_cts.tcl            Scan chains and repair on the tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_clock_balance.tcl]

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

# ============================================================================
# Useful skew into the transmit buffer's entries
# ============================================================================
# Paths from the read-pointer synchronizers and flit assembly's head pointer
# through the buffer's room, flit assembly and CRC into the entries take
# about 930 ps of logic at SS. Run P8 delayed the entry gates for them,
# which made the entries the latest fclk sinks and set the skew. Their
# launching registers move one level up their tree instead, onto the net
# that feeds their leaf buffer, if each keeps this margin on its own inputs.
proc port_worst_slack {direction pins} {
  set paths [find_timing_paths $direction $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set entry_data   [get_pins u_tx_eb/g_entry*.stored*/D]
set entry_clocks [get_pins u_tx_eb/g_entry*.stored*/CLK]
set early_margin 80.0
utl::info FLW 948 [format "tx entries on the balanced tree: into %.1f ps, out %.1f ps" \
  [port_worst_slack -to $entry_data] [port_worst_slack -from $entry_clocks]]

set launchers {}
foreach path [find_timing_paths -to $entry_data -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 10.0] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    dict set launchers [get_full_name $cell] $cell
  }
}
set moved 0
set raised {}
dict for {name cell} $launchers {
  if {[string match u_tx_eb/g_entry* $name]} {
    continue
  }
  if {[port_worst_slack -to [get_pins -of_objects $cell -filter "direction == input"]] < $early_margin} {
    continue
  }
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  dict lappend raised [$parent getName] $iterm
  incr moved
}

# The raised registers take a small buffer of their own on each parent net:
# that net drives a dozen leaf buffers, and two raised synchronizer flops
# on it read 63.6 ps of clock slew at TT in run P17, against 60.
source [file join [file dirname [info script]] clock_build_procs.tcl]
set raise_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set raise_index 0
dict for {parent iterms} $raised {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  lassign [location_centre $items] x y
  set net [clock_buffer $raise_master raised_clock_$raise_index $x $y [[ord::get_db_block] findNet $parent]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr raise_index
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 949 [format "tx entries with %d of %d launching registers one level up: into %.1f ps, out %.1f ps" \
  $moved [dict size $launchers] [port_worst_slack -to $entry_data] [port_worst_slack -from $entry_clocks]]

# ============================================================================
# lclk gate branch matched to the fclk gate branch
# ============================================================================
# In shift mode scan_clk passes both mux gates, and the pclk OR takes the
# earlier edge, but the timer takes the later one for capture and the
# earlier for launch. The tree leaves the fclk gate behind its own balancing
# buffers, so every pclk register saw the gap between the two branches as
# skew in shift mode, and their scan paths took about 290 hold cells along
# the south pins (run P10, first tree). Buffers ahead of the lclk gate's
# clock pin close that gap. The fclk gate is the one that fabric mode uses.
proc port_branch_delay {gate entry} {
  expr {[get_property [get_pins u_clkmux/$gate/u_cell/CLK] arrival_max_rise]
        - [get_property [get_pins u_clkmux/$entry/u_cell/Y] arrival_max_rise]}
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set branch_steps 0
while {1} {
  set gap [expr {[port_branch_delay u_fclk_gate u_fclk_entry] - [port_branch_delay u_lclk_gate u_lclk_entry]}]
  utl::info FLW 958 [format "lclk gate branch after %d steps: %.1f ps shorter than the fclk gate branch" $branch_steps $gap]
  if {$gap < 12.0 || $branch_steps >= $::env(SFL_LCLK_BRANCH_STEPS)} {
    break
  }
  incr branch_steps
  set pin [get_pins u_clkmux/u_lclk_gate/u_cell/CLK]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name lclk_branch_$branch_steps -net_name lclk_branch_$branch_steps
  detailed_placement
  estimate_parasitics -placement
}

# Setup repair stops after a bounded number of moves: on the first tree its
# full run hovered near -55 ps for over 800 moves.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(SFL_CTS_SETUP_MOVES) -skip_last_gasp -verbose

# Hold in the flow SDC, every register on its functional branch. Shift
# mode follows in a session of its own (port_shift_hold.tcl).
source [file join [file dirname [info script]] port_hold.tcl]
port_repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# Tree and slack
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
