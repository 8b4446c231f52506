# ----------------------------------------------------------------------------
# tests/cases/sfl_port_unmatched.sdc        Names a missing pin, must fail
# ----------------------------------------------------------------------------
# Fabric mode plus one exception on a register that does not exist, so
# flow/scripts/gpl_checks.tcl must report STA-0363 and fail.
set sfl_mode fabric
source constraints/sfl_port_common.sdc
set_max_delay 1000 -to [get_pins u_rx/no_such_register/D]
