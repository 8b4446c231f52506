# ----------------------------------------------------------------------------
# constraints/sfl_top_view.sdc              Clocks for the top's own views
# ----------------------------------------------------------------------------
# One Liberty view per corner serves every mode, so nothing is held by case
# analysis: the DFT clock muxes pass both inputs and the partitions keep
# their fclk and lclk arcs on the PHY pins. The mode SDCs of the level above
# pick the clock. Drivers, loads, derates and port delays are left to them
# as well, because the model would count each into its arcs.
create_clock -name fclk     -period 1000  [get_ports fclk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

for {set i 0} {$i < 8} {incr i} {
  create_clock -name lclk$i -period 1000 [get_ports lclk$i]
}

set_propagated_clock [all_clocks]
