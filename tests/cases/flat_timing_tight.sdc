# ----------------------------------------------------------------------------
# tests/cases/flat_timing_tight.sdc           Fabric mode with no fclk margin
# ----------------------------------------------------------------------------
# 900 ps of setup uncertainty leaves fclk paths 100 ps, which the fclk paths
# of sfl_top cannot meet, so scripts/flat_timing.tcl must fail on setup.
source constraints/sfl_top_fabric.sdc

set_clock_uncertainty -setup 900 [get_clocks fclk]
