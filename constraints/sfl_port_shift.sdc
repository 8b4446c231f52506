# ----------------------------------------------------------------------------
# constraints/sfl_port_shift.sdc                   Scan shift mode on scan_clk
# ----------------------------------------------------------------------------
set sfl_mode shift
source constraints/sfl_port_common.sdc
