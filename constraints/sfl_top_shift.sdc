# ----------------------------------------------------------------------------
# sfl_top_shift.sdc                           Scan shift mode constraints
# ----------------------------------------------------------------------------
set sfl_mode shift
source constraints/sfl_top_common.sdc
