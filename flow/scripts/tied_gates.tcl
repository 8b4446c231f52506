# ----------------------------------------------------------------------------
# flow/scripts/tied_gates.tcl               Tied clock-gate pins left unknown
# ----------------------------------------------------------------------------
# OpenSTA passes no edge through a clock gate whose ENA or SE is tied high,
# and leaves its registers untimed. Sign-off times them, so a session of our
# own marks those tied pins unknown after reading a mode's SDC.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin_name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $gate]/$pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set_logic_dc $pin
    }
  }
}
