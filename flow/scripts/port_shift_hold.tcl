# ----------------------------------------------------------------------------
# flow/scripts/port_shift_hold.tcl          Shift-mode hold repair on the tree
# ----------------------------------------------------------------------------
# The flow repairs hold with every register on its functional branch. In
# shift mode scan_clk reaches the pclk registers through both mux gates and
# the core registers through the core gate, and run P8 missed hold there at
# FF. This session repairs that on the placed tree with the shift SDC alone.
# It cannot follow the flow SDC in the tree step's own session: port delays
# against a reference pin can be neither replaced nor unset in OpenSTA.
source [file join [file dirname [info script]] port_liberty.tcl]

read_db $::env(SFL_HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SFL_HOLD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Wire model as at the tree step
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc shift_hold_summary {label} {
  puts [format "SHIFT HOLD %-6s setup WNS %7.1f ps  hold WNS %7.1f ps  hold TNS %9.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
shift_hold_summary before

# ============================================================================
# Repair
# ============================================================================
# The flow SDC frees scan_en from setup, so nothing else times its tree.
# Setup repair here, with a wide margin, keeps it inside what shift mode
# leaves.
repair_timing -setup -setup_margin $::env(SFL_SHIFT_SETUP_MARGIN) -skip_last_gasp -verbose
shift_hold_summary setup

source [file join [file dirname [info script]] port_hold.tcl]
port_repair_hold $::env(SFL_SHIFT_HOLD_MARGIN)
detailed_placement
utl::info FLW 947 "Placement violations after shift-mode hold repair: [check_placement -verbose]"
estimate_parasitics -placement

shift_hold_summary after
write_db $::env(SFL_HOLD_OUT)
