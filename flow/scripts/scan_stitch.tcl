# ----------------------------------------------------------------------------
# flow/scripts/scan_stitch.tcl              Scan chains stitched by placement
# ----------------------------------------------------------------------------
# Settings come from the environment, so that each level names its own
# chains: SFL_SCAN_CHAINS (count), SFL_SCAN_FIRST (bit of the first chain on
# the scan_in and scan_out buses), SFL_SCAN_LIST (chain file) and
# SFL_SCAN_SYNC_FIRST (names of synchronizer first stages).
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count 4
set first_bit   0
set sync_first  {*capture*}
set chain_file  $::env(RESULTS_DIR)/scan_chains.txt
foreach {variable name} {SFL_SCAN_CHAINS chain_count SFL_SCAN_FIRST first_bit
                         SFL_SCAN_SYNC_FIRST sync_first SFL_SCAN_LIST chain_file} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}

set vt [lindex [split $::env(PRIMARY_VT_TAG)] 0]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
if {$latch_master == "NULL" || $buffer_master == "NULL"} {
  utl::error FLW 930 "scan_stitch: no DLLx1 or BUFx2 cell of Vt $vt"
}

# ============================================================================
# Clock branch of every scan flop
# ============================================================================
# A branch is the first cell upstream of the clock pin that is neither a
# buffer, an inverter nor a clock gate (the DFT mux, a clock-mux OR), or a
# clock port. Flops of one branch share a tree and need no lockup latch.
proc scan_clock_branch {net} {
  global scan_branch_of_net
  if {[info exists scan_branch_of_net($net)]} {
    return $scan_branch_of_net($net)
  }
  set start $net
  set inverted 0
  set branch ""
  while {$branch eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set branch [$bterm getName]
      }
    }
    if {$branch ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set branch "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set branch [$inst getName]
    }
    if {$net == "NULL"} {
      set branch "undriven:[$inst getName]"
    }
  }
  if {$inverted} {
    append branch " (inverted)"
  }
  set scan_branch_of_net($start) $branch
  return $branch
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] != "NULL"} {
    utl::error FLW 931 "scan_stitch: [$inst getName] is already stitched"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  lappend flops [list $inst [scan_clock_branch $clock_net] [expr {([$box xMin] + [$box xMax]) / 2}] \
                   [expr {([$box yMin] + [$box yMax]) / 2}] [$clock_net getName]]
}
if {![llength $flops]} {
  utl::error FLW 932 "scan_stitch: no scan flops in [$block getName]"
}

# Leaf groups: once the tree is built, flops on one leaf net stay together
# in a chain, so that neighbours share all of the tree but the last wire and
# their scan paths need no hold buffers. A net with more flops than a leaf
# drives is no leaf yet, and its flops count one by one.
foreach flop $flops {
  dict lappend leaf_flops [lindex $flop 4] $flop
}
set placed {}
foreach flop $flops {
  set members [dict get $leaf_flops [lindex $flop 4]]
  if {[llength $members] > 48} {
    lappend placed [list {*}$flop [lindex $flop 2] [lindex $flop 3]]
    continue
  }
  set leaf_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set leaf_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
  lappend placed [list {*}$flop $leaf_x $leaf_y]
}
set flops $placed
foreach flop $flops {
  dict lappend branch_flops [lindex $flop 1] $flop
}
foreach branch [dict keys $branch_flops] {
  utl::info FLW 933 "scan_stitch: branch $branch, [llength [dict get $branch_flops $branch]] flops"
}

# ============================================================================
# Flops to chains
# ============================================================================
# A small branch goes whole to the shortest chain, so that it costs one
# latch pair. Each large branch is cut into vertical slices, west to east,
# sized so that the chains end up within one flop of each other.
set small_limit [expr {16 * $chain_count}]
set lengths [lrepeat $chain_count 0]
set segments {}
set large {}
set by_size {}
dict for {branch members} $branch_flops {
  lappend by_size [list $branch [llength $members]]
}
foreach entry [lsort -integer -decreasing -index 1 $by_size] {
  set branch [lindex $entry 0]
  set members [dict get $branch_flops $branch]
  if {[llength $members] >= $small_limit} {
    lappend large $branch
    continue
  }
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  lappend segments [list $shortest $branch $members]
  lset lengths $shortest [expr {[lindex $lengths $shortest] + [llength $members]}]
}

foreach branch $large {
  set members [lsort -real -index 5 [lsort -index 4 [dict get $branch_flops $branch]]]
  set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $members]}]
  set shares {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    lappend shares [expr {max(0, $target - [lindex $lengths $chain])}]
  }
  set surplus [expr {[tcl::mathop::+ {*}$shares] - [llength $members]}]
  for {set chain [expr {$chain_count - 1}]} {$surplus > 0} {incr chain -1} {
    if {$chain < 0} {
      set chain [expr {$chain_count - 1}]
    }
    if {[lindex $shares $chain] > 0} {
      lset shares $chain [expr {[lindex $shares $chain] - 1}]
      incr surplus -1
    }
  }
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $shares $chain]
    if {$count == 0} {
      continue
    }
    lappend segments [list $chain $branch [lrange $members $start [expr {$start + $count - 1}]]]
    incr start $count
    lset lengths $chain [expr {[lindex $lengths $chain] + $count}]
  }
}

# ============================================================================
# Order within each chain
# ============================================================================
# Chains start and end at the scan pins. Each branch segment is walked in
# horizontal bands of eight rows, alternating direction in x, from the end
# nearer the previous flop, and segments follow each other from north to
# south by their mean height. Leaf groups are placed in the bands by their
# centre and walked whole.
set site [[lindex [$block getRows] 0] getSite]
set band [expr {8 * [$site getHeight]}]
set die [$block getDieArea]

proc scan_walk {members here_y band} {
  set ys [lmap flop $members {lindex $flop 6}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set bands {}
  foreach flop $members {
    dict lappend bands [expr {int(([lindex $flop 6] - $low) / $band)}] $flop
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {abs($here_y - $high) <= abs($here_y - $low)} {
    set band_keys [lreverse $band_keys]
  }
  set walk {}
  set eastward 1
  foreach key $band_keys {
    set row [lsort -real -index 5 [lsort -index 4 [lsort -real -index 2 [dict get $bands $key]]]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend walk {*}$row
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# A synchronizer's first stage never ends a segment: a lockup latch or the
# scan_out pin after it would be a second load on the first stage, which
# the crossings check fails. The last flop that is no first stage moves to
# the end instead.
proc scan_sync_last {walk sync_first} {
  if {![llength $walk] || ![string match $sync_first [[lindex $walk end 0] getName]]} {
    return $walk
  }
  for {set index [expr {[llength $walk] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first [[lindex $walk $index 0] getName]]} {
      set moved [lindex $walk $index]
      return [linsert [lreplace $walk $index $index] end $moved]
    }
  }
  utl::error FLW 975 "scan_stitch: a segment of [llength $walk] flops holds only synchronizer first stages"
}

# Both ends of every chain lie on the largest branch, so that scan_in and
# scan_out meet the clock that the SDC gives them in every mode. Its walk is
# cut in two halves around the other segments.
set main_branch [lindex [lsort -integer -decreasing -index 1 $by_size] 0 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set main_walk {}
  set others {}
  foreach segment $segments {
    if {[lindex $segment 0] != $chain} {
      continue
    }
    set members [lindex $segment 2]
    if {[lindex $segment 1] eq $main_branch} {
      set main_walk [scan_walk $members [$die yMax] $band]
      continue
    }
    set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 3}]] / double([llength $members])}]
    lappend others [list $mean_y $members]
  }
  set half [expr {[llength $main_walk] / 2}]
  set order [scan_sync_last [lrange $main_walk 0 [expr {$half - 1}]] $sync_first]
  set here_y [expr {[llength $order] ? [lindex $order end 3] : [$die yMax]}]
  foreach segment [lsort -real -decreasing -index 0 $others] {
    lappend order {*}[scan_sync_last [scan_walk [lindex $segment 1] $here_y $band] $sync_first]
    set here_y [lindex $order end 3]
  }
  lappend order {*}[lrange $main_walk $half end]
  set chain_order($chain) [scan_sync_last $order $sync_first]
}

# Chain ends
# The walk ends wherever the main branch ends, up to a block's height from
# the scan_out pin. Functional modes time that pin on fclk, so the main
# branch's flop nearest the pin moves to the end of its chain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_term [$block findBTerm "scan_out\[[expr {$first_bit + $chain}]\]"]
  if {$out_term == "NULL" || ![llength [$out_term getBPins]]} {
    utl::error FLW 978 "scan_stitch: scan_out\[[expr {$first_bit + $chain}]\] has no placed pin"
  }
  set pin_box [$out_term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set order $chain_order($chain)
  set nearest -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [lindex $order $index] inst branch x y
    if {$branch ne $main_branch || [string match $sync_first [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest >= 0} {
    set moved [lindex $order $nearest]
    set chain_order($chain) [linsert [lreplace $order $nearest $nearest] end $moved]
    utl::info FLW 979 "scan_stitch: chain [expr {$first_bit + $chain}] ends at [[lindex $moved 0] getName],\
      [format %.1f [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]] um from its scan_out pin"
  }
}

# ============================================================================
# Stitching
# ============================================================================
proc scan_drop_tie {net} {
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set tie [$iterm getInst]
  }
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc scan_place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set handle [open $chain_file w]
puts $handle "# chain position instance inverted"
puts $handle "# Position 0 is next to scan_in. SDFH has only QN, so every flop inverts:"
puts $handle "# inverted 1 means that the flop's QN holds the complement of the bit that"
puts $handle "# entered at scan_in. Lockup latches do not invert and hold no bit."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set order $chain_order($chain)

  # scan_in pin
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if {$in_term == "NULL" || $out_term == "NULL"} {
    utl::error FLW 934 "scan_stitch: no port scan_in\[$bit\] or scan_out\[$bit\]"
  }
  set in_net [$in_term getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $in_net
  }
  set in_buffer ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set in_buffer [$iterm getInst]
    }
  }
  if {$in_buffer eq ""} {
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
    [$in_buffer findITerm A] connect $in_net
    set in_box [$in_term getBBox]
    scan_place_near $in_buffer [$in_box xMin] [expr {[$in_box yMin] - 2 * $band}]
  }
  set source_net [[$in_buffer findITerm Y] getNet]
  if {$source_net == "NULL"} {
    set source_net [odb::dbNet_create $block scan_chain_${bit}_in]
    [$in_buffer findITerm Y] connect $source_net
  }

  # Flops and lockup latches
  set previous ""
  set previous_branch ""
  set position 0
  set latch_count 0
  foreach flop $order {
    lassign $flop inst branch x y
    if {$previous ne "" && $branch ne $previous_branch} {
      if {[string match $sync_first [$previous getName]]} {
        utl::error FLW 976 "scan_stitch: lockup latch after synchronizer first stage [$previous getName]"
      }
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${bit}_$latch_count]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source_net
      set source_net [odb::dbNet_create $block scan_lockup_${bit}_${latch_count}_q]
      [$latch findITerm Q] connect $source_net
      set previous_box [$previous getBBox]
      scan_place_near $latch [expr {([$previous_box xMin] + $x) / 2}] \
        [expr {([$previous_box yMin] + $y) / 2}]
      incr latch_count
    }
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net == "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $source_net
    }
    puts $handle "$bit $position [$inst getName] [expr {($position + 1) % 2}]"
    set previous $inst
    set previous_branch $branch
    incr position
  }

  # scan_out pin: the RTL tied it low, so its tie cell gives way to a buffer
  # from the last flop.
  set out_net [$out_term getNet]
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    $out_term connect $out_net
  }
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set out_buffer $driver
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      scan_drop_tie $tie_net
    } else {
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  if {$out_buffer eq ""} {
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
    [$out_buffer findITerm Y] connect $out_net
    set out_box [$out_term getBBox]
    scan_place_near $out_buffer [$out_box xMin] [expr {[$out_box yMin] - 2 * $band}]
  }
  [$out_buffer findITerm A] connect $source_net

  puts $handle "# chain $bit: $position flops, $latch_count lockup latches, scan_out inverted [expr {$position % 2}]"
  utl::info FLW 935 "scan_stitch: chain $bit, $position flops, $latch_count lockup latches"
}
close $handle
