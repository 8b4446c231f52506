# ----------------------------------------------------------------------------
# eco_nets.tcl                                Net pin signatures for ECOs
# ----------------------------------------------------------------------------
# A net whose signature changes across a repair is routed again: a pin
# added, removed or moved, or a cell resized in place.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
