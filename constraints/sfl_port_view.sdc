# ----------------------------------------------------------------------------
# constraints/sfl_port_view.sdc             Clocks for the partition's views
# ----------------------------------------------------------------------------
# The top reads one Liberty view per corner in every mode, so this SDC
# leaves the clock-mux gates and the DFT muxes live: the PHY registers then
# get arcs against fclk (fabric mode), lclk (link mode) and scan_clk
# (shift), and the top's mode SDC picks the clock. No driving cell is set,
# because the model would count it into every arc. Port delays, derates and
# uncertainty are the top's.
create_clock -name fclk     -period 1000  [get_ports fclk]
create_clock -name lclk     -period 1000  [get_ports lclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
