# ----------------------------------------------------------------------------
# flow/scripts/placement_dump.tcl           Cell boxes by unit for the picture
# ----------------------------------------------------------------------------
read_db $::env(SFL_CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(SFL_DUMP) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set unit [lindex [split [$inst getName] /] 0]
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set unit tap
  }
  puts $out [format "cell %s %.3f %.3f %.3f %.3f" $unit \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out [format "pin %.3f %.3f" [ord::dbu_to_microns [$box xCenter]] \
      [ord::dbu_to_microns [$box yCenter]]]
  }
}
close $out
