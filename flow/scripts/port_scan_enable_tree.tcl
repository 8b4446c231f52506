# ----------------------------------------------------------------------------
# flow/scripts/port_scan_enable_tree.tcl    Buffer tree for scan_en
# ----------------------------------------------------------------------------
# Timing-driven placement buffers scan_en's 3,000 loads as one serial chain
# of about 30 BUFx5 cells, 4.3 ns at SS against the 4.5 ns that shift mode
# leaves (runs P10 and P19). The chain is taken out here and the loads are
# driven by a tree by location, before repair_design sees the net.
source [file join [file dirname [info script]] clock_build_procs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set leaf_master   [$db findMaster BUFx6f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_size     $::env(SFL_SCAN_EN_LEAF)
set leaf_span     [expr {int($::env(SFL_SCAN_EN_SPAN) * [$block getDbUnitsPerMicron])}]
set branch_size   $::env(SFL_SCAN_EN_BRANCH)

# Root net, behind the port buffer
set port_net [$block findNet scan_en]
if {$port_net eq "NULL"} {
  utl::error FLW 970 "scan_en tree: no net scan_en"
}
set root_net $port_net
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Loads through the placed chain. The clock mux's own gate stays on the
# root net, next to the port.
set loads {}
set mux_loads {}
set chain {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match u_clkmux/* [$inst getName]]} {
      lappend mux_loads $iterm
    } else {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach iterm $mux_loads {
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Leaves, then branch levels up to the root
proc scan_enable_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set level 0
set items {}
foreach cluster [location_split $loads $leaf_size $leaf_span] {
  lassign [location_centre $cluster] x y
  set inst [scan_enable_buffer $leaf_master scan_en_leaf_[llength $items] $x $y]
  foreach load $cluster {
    [lindex $load 0] connect [[$inst findITerm Y] getNet]
  }
  lappend items [list [$inst findITerm A] $x $y]
}
set leaves [llength $items]

while {[llength $items] > $branch_size} {
  incr level
  set parents {}
  foreach group [location_split $items $branch_size] {
    lassign [location_centre $group] x y
    set inst [scan_enable_buffer $branch_master scan_en_branch_${level}_[llength $parents] $x $y]
    foreach item $group {
      [lindex $item 0] connect [[$inst findITerm Y] getNet]
    }
    lappend parents [list [$inst findITerm A] $x $y]
  }
  set items $parents
}
foreach item $items {
  [lindex $item 0] connect $root_net
}

utl::info FLW 971 "scan_en tree: [llength $chain] chain buffers removed, [llength $loads] loads, $leaves leaves, $level branch levels"
