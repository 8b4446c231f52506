# ----------------------------------------------------------------------------
# flow/scripts/port_clock_mux.tcl           Clock mux cells sized and centred
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Cells
# ============================================================================
# The RTL instantiates the mux in x1 RVT cells, which alone took 280 ps at
# SS with the first tree. Every clock gate, the DFT muxes and the ORs take
# LVT cells of a higher drive. The function and pins stay the same.
set swaps {
  {^AO22x1_ASAP7_75t_R$} AO22x2_ASAP7_75t_L
  {^OR2x2_ASAP7_75t_R$}  OR2x6_ASAP7_75t_L
  {^ICGx1_ASAP7_75t_R$}  ICGx2_ASAP7_75t_L
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match u_clkmux/u_* [$inst getName]] && ![string match ICG* $master_name]} {
    continue
  }
  foreach {pattern target} $swaps {
    if {[regexp $pattern $master_name]} {
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $target]
      $inst setDoNotTouch $dont_touch
      incr swapped
    }
  }
}
utl::info FLW 945 "$swapped clock cells moved to LVT and a higher drive"

# ============================================================================
# Place
# ============================================================================
# The mux sits at the centroid of the registers, so that no branch of the
# tree crosses the whole partition. Its own registers move with it.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set mux_insts {}
set mux_x 0.0
set mux_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_clkmux/* [$inst getName]]} {
    lappend mux_insts $inst
    set location [$inst getLocation]
    set mux_x [expr {$mux_x + [lindex $location 0]}]
    set mux_y [expr {$mux_y + [lindex $location 1]}]
  }
}
set shift_x [expr {int($centre_x - $mux_x / [llength $mux_insts])}]
set shift_y [expr {int($centre_y - $mux_y / [llength $mux_insts])}]
foreach inst $mux_insts {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus PLACED
}
utl::info FLW 946 [format "clock mux, %d cells, moved to %.1f %.1f um" [llength $mux_insts] \
  [expr {$centre_x / [$block getDbUnitsPerMicron]}] [expr {$centre_y / [$block getDbUnitsPerMicron]}]]
