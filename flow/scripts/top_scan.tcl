# ----------------------------------------------------------------------------
# top_scan.tcl                                Top scan chains by clock leaf
# ----------------------------------------------------------------------------
# The top's four chains are scan_in[35:32] to scan_out[35:32]. The RTL ties
# those outputs low, and the stitcher takes over their nets.
set ::env(SFL_SCAN_CHAINS) $::env(TOP_SCAN_CHAINS)
set ::env(SFL_SCAN_FIRST)  $::env(TOP_SCAN_FIRST)
source [file join [file dirname [info script]] scan_stitch.tcl]

# Latches and pin buffers of the chains stand where the stitcher put them
global_connect
detailed_placement
check_placement
