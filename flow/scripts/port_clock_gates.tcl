# ----------------------------------------------------------------------------
# flow/scripts/port_clock_gates.tcl         Leaf buffers below each clock gate
# ----------------------------------------------------------------------------
# Below each gate the tree builder put a root buffer and one or two more
# levels before the leaves, about 75 ps from a gate to its 128 registers.
# Here the registers of a gate are split into clusters of at most
# gate_cluster within gate_span by halving the longer side, one leaf buffer drives each
# cluster from its centroid, and the gate drives the leaves itself, or
# through one buffer for each gate_leaves of them.
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master   [$db findMaster ICGx4_ASAP7_75t_SL]
set middle_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master   [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_cluster  $::env(SFL_GATE_CLUSTER)
set gate_span     [expr {int($::env(SFL_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set gate_leaves   $::env(SFL_GATE_LEAVES)
set gate_direct   $::env(SFL_GATE_DIRECT)

source [file join [file dirname [info script]] clock_build_procs.tcl]

set gates 0
set leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkmux/* [$inst getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  $gate_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  $inst swapMaster $gate_master

  # Leaf clusters, then their drivers
  set clusters [location_split $sinks $gate_cluster $gate_span]
  set leaf_items {}
  foreach cluster $clusters {
    lappend leaf_items [list $cluster {*}[location_centre $cluster]]
  }
  if {[llength $clusters] <= $gate_direct} {
    set groups [list $leaf_items]
    set drivers [list $gate_net]
  } else {
    set groups [location_split $leaf_items $gate_leaves]
    set drivers {}
    set index 0
    foreach group $groups {
      lappend drivers [clock_buffer $middle_master [$inst getName]_middle_$index {*}[location_centre $group] $gate_net]
      incr index
    }
  }
  set index 0
  foreach group $groups driver $drivers {
    foreach item $group {
      set leaf_net [clock_buffer $leaf_master [$inst getName]_leaf_$index {*}[lrange $item 1 2] $driver]
      foreach sink [lindex $item 0] {
        [lindex $sink 0] connect $leaf_net
      }
      incr index
      incr leaves
    }
  }
  incr gates
}
utl::info FLW 959 "$gates clock gates, $leaves leaf buffers"
