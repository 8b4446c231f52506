# ----------------------------------------------------------------------------
# flow/scripts/port_pins.tcl                Port partition pin sides
# ----------------------------------------------------------------------------
# The PHY sits south of the partition and the top band north of it. Both
# edges take pins on the vertical layers M3 and M5.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set south_pins [port_names {phy_* lclk link_rst_n}]
set north_pins [port_names {fab_* fclk scan_*}]

set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
