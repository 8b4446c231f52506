# ----------------------------------------------------------------------------
# flow/scripts/port_clock_cells.tcl         Hand-placed clock cells kept
# ----------------------------------------------------------------------------
# The DFT muxes and ORs between the clock pins and the first registers were
# instantiated in the RTL. Mark them dont_touch, so that the resizer neither
# sizes nor removes them. Clock gates are only walked through: they are
# dont_use already, and a dont_touch gate stops buffering of its enable
# (RSZ-3006). This runs after the grid's global_connect, which skips
# dont_touch cells and would leave their supply pins open.
set block [ord::get_db_block]
set frontier {}
foreach clock_pin {fclk lclk scan_clk} {
  lappend frontier [[$block findBTerm $clock_pin] getNet]
}
set clock_cells 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      continue
    }
    if {![string match ICG* $master_name]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
utl::info FLW 910 "$clock_cells clock-network cells set dont_touch"
