# ----------------------------------------------------------------------------
# constraints/sfl_port_flow.sdc             Timing that the flow repairs
# ----------------------------------------------------------------------------
# Fabric timing is the tightest of the three modes (pclk at 1.0 GHz from
# fclk, every port path timed), so the flow repairs against it. scan_en
# stays free here, which puts the shift paths under hold repair too.
set sfl_mode flow
source constraints/sfl_port_common.sdc
