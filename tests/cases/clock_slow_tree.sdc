# ----------------------------------------------------------------------------
# tests/cases/clock_slow_tree.sdc             Fabric mode, clock paths slowed
# ----------------------------------------------------------------------------
# A late derate of 3.0 on every clock cell and wire stands for a tree three
# times slower than built, so scripts/check_clock_tree.tcl must fail on the
# fclk insertion.
source constraints/sfl_top_fabric.sdc

set_timing_derate -late -clock -cell_delay 3.0
set_timing_derate -late -clock -net_delay 3.0
