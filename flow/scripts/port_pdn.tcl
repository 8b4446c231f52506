# ----------------------------------------------------------------------------
# flow/scripts/port_pdn.tcl                 Port partition power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rails and straps
# ============================================================================
# The M5 straps are the partition's supply pins, and the top joins them from
# its own M6 straps. Nothing above M5 is drawn here.
define_pdn_grid -name port -voltage_domains CORE -pins M5
add_pdn_stripe -grid port -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid port -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M5}
