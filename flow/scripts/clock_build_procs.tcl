# ----------------------------------------------------------------------------
# clock_build_procs.tcl                       Clock cells placed by script
# ----------------------------------------------------------------------------

# Items {id x y} split by halving the longer side until each part holds at
# most size items and, with a span given, spreads over at most span
# database units on its longer side; the parts are balanced in count.
proc location_split {items size {span 0}} {
  if {[llength $items] <= $size && ($span <= 0 || [llength $items] < 2)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($dx, $dy) <= $span} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set parts [expr {max(2, ([llength $sorted] + $size - 1) / $size)}]
  set first [expr {(($parts + 1) / 2) * [llength $sorted] / $parts}]
  return [concat [location_split [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [location_split [lrange $sorted $first end] $size $span]]
}

# Centre {x y} of items {id x y}
proc location_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# A clock buffer at (x, y) in database units on input_net, and its new
# output net
proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
