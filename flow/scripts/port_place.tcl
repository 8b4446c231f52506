# ----------------------------------------------------------------------------
# flow/scripts/port_place.tcl               Setup repair after legalization
# ----------------------------------------------------------------------------
# Hold waits for the tree, where clock arrivals are real.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(SFL_PLACE_TNS_END_PERCENT) -skip_last_gasp \
  -max_utilization $::env(SFL_REPAIR_MAX_UTILIZATION) -verbose

detailed_placement
utl::info FLW 920 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
