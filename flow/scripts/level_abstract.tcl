# ----------------------------------------------------------------------------
# flow/scripts/level_abstract.tcl           Abstract and netlist of a level
# ----------------------------------------------------------------------------
read_db $::env(VIEW_ODB)

file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The signed-off netlist is the sign-off run's own. This one serves a level
# that has none yet.
if {[info exists ::env(VIEW_NETLIST)] && $::env(VIEW_NETLIST) ne ""} {
  write_verilog $::env(VIEW_NETLIST)
}
