# ----------------------------------------------------------------------------
# constraints/sfl_port_fabric.sdc           Fabric-locked mode, pclk from fclk
# ----------------------------------------------------------------------------
set sfl_mode fabric
source constraints/sfl_port_common.sdc
