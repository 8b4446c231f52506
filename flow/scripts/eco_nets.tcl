# ----------------------------------------------------------------------------
# eco_nets.tcl                    Net pin signatures and rerouted nets for ECOs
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

# The router can stop with DRT-1231 on a pin with no access point. The
# error reaches Tcl without the pin's name, so make reads the names from
# the log and writes them, one a line, to a file for the next round; the
# names go through a file because they can hold a dollar sign. Each named
# pin's net loses its wire, so that the router routes it again. Returns
# the list of {pin net} pairs.
proc eco_reroute_access_pins {path} {
  set block [ord::get_db_block]
  set rerouted {}
  if {$path eq "" || ![file exists $path]} {
    return $rerouted
  }
  set in [open $path r]
  set names [split [string trim [read $in]] "\n"]
  close $in
  foreach pin_name $names {
    if {$pin_name eq ""} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net on $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [list $pin_name [$net getName]]
  }
  return $rerouted
}
