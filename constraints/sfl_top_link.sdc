# ----------------------------------------------------------------------------
# sfl_top_link.sdc                            Link-rate mode constraints
# ----------------------------------------------------------------------------
set sfl_mode link
source constraints/sfl_top_common.sdc
