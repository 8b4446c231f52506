# ----------------------------------------------------------------------------
# sfl_top_fabric.sdc                          Fabric-locked mode constraints
# ----------------------------------------------------------------------------
set sfl_mode fabric
source constraints/sfl_top_common.sdc
