# ----------------------------------------------------------------------------
# sfl_top_flow.sdc                            Top-level constraints for the flow
# ----------------------------------------------------------------------------
# Fabric-mode budgets with scan_clk and scan_en added, so that one database
# is optimized for all three sign-off modes.
set sfl_mode flow
source constraints/sfl_top_common.sdc
