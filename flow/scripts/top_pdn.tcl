# ----------------------------------------------------------------------------
# top_pdn.tcl                                 Top power grid, M1 to M9
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid and mesh
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
# M8 and M9 carry nothing else (MAX_ROUTING_LAYER is M7). The deck allows
# them 2 um of width, and at 0.4 ohm a square in sign-off a strap pair every
# 25 um left the top's static drop at 2.41% on VSS and 2.04% on VDD (run
# T43), spread over the whole SRAM row and register band. Pairs of 1.9 um
# every 6.4 um give each rail four times the metal on both layers, with
# the deck's 1 um spacing for wide edges kept between all straps.
add_pdn_stripe -grid core -layer M8 -width 1.9   -spacing 1.3   -pitch 6.4  -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.9   -spacing 1.3   -pitch 6.4  -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the cut spacing of V6 and the wire rules
# of V8, so both stacks get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# The partitions' M5 straps are their supply pins; the top's M6 straps land
# on them.
define_pdn_grid -macro -cells sfl_port -name partitions -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}

# ============================================================================
# SRAMs
# ============================================================================

# fakeram supply pins are M4 straps across the whole macro, so M5 straps over
# each SRAM pick them up for the M6 straps above.
define_pdn_grid -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} -name srams \
    -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
