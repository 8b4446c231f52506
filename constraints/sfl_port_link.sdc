# ----------------------------------------------------------------------------
# constraints/sfl_port_link.sdc                 Link-rate mode, pclk from lclk
# ----------------------------------------------------------------------------
set sfl_mode link
source constraints/sfl_port_common.sdc
