# ----------------------------------------------------------------------------
# scripts/check_clock_tree.tcl               Flat clock insertion and skew
# ----------------------------------------------------------------------------
# Clock budgets at SS with the 5% derate (specification, section 5.1)
set insertion_max_ps       595.0
set trunk_max_ps           230.0
set lclk_insertion_max_ps  350.0
set partition_skew_max_ps  80.0
set fclk_pclk_skew_max_ps  100.0

proc flat_fail {message} {
  puts "OWN CHECK FAIL clock: $message"
  exit 1
}

source scripts/flat_load.tcl
if {$flat_corner ne "SS" || $flat_mode eq "shift"} {
  flat_fail "the clock budgets hold at SS in fabric or link mode, not $flat_mode $flat_corner"
}

# ============================================================================
# Late arrival of the rising edge at every flop's clock pin
# ============================================================================
# {pin clock ps}: each clock that reaches the pin, from its source port, with
# a generated clock counted from its master's port.
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  if {![string match *_ASAP7_75t_* [[[$pin instance] cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  set arrivals [late_arrivals $pin]
  set place top
  regexp {^(u_port\d+)/} $name -> place
  # A pclk sink also carries its master clock through the mux, and the
  # generated clock names it.
  set clock ""
  foreach candidate [dict keys $arrivals] {
    if {[string match pclk* $candidate]} {
      set clock $candidate
    }
  }
  if {$clock eq "" && [dict size $arrivals]} {
    set clock [lindex [dict keys $arrivals] 0]
  }
  if {$clock ne ""} {
    lappend sinks [list $name $place [regsub {\d+$} $clock {}] [dict get $arrivals $clock]]
  }
}
if {![llength $sinks]} {
  flat_fail "no flop has a propagated clock in $flat_mode mode"
}

proc spread {list} {
  set times [lmap sink $list {lindex $sink 3}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc of_kind {kinds {place *}} {
  return [lmap sink $::sinks {
    if {[lindex $sink 2] ni $kinds || ![string match $place [lindex $sink 1]]} continue
    set sink
  }]
}

# Arrival at a partition pin: the first cells inside on the pin's net
proc pin_arrival {port pin clock} {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $port/$pin]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    set arrivals [late_arrivals $load]
    if {[dict exists $arrivals $clock]} {
      lappend times [dict get $arrivals $clock]
    }
  }
  if {![llength $times]} {
    flat_fail "$clock does not reach $port/$pin"
  }
  return [tcl::mathfunc::min {*}$times]
}

set budgets 0
set failures {}
proc judge {label value limit} {
  incr ::budgets
  puts [format "  %-44s %7.1f ps (at most %.0f)" $label $value $limit]
  if {$value > $limit} {
    lappend ::failures [list [expr {$value - $limit}] [format "%s %.1f ps" $label $value]]
  }
}

# ============================================================================
# Fabric mode: fclk and pclk insertion, trunk and skew
# ============================================================================
if {$flat_mode eq "fabric"} {
  set fclk_sinks [of_kind fclk]
  set pclk_sinks [of_kind pclk]
  if {![llength $fclk_sinks] || ![llength $pclk_sinks]} {
    flat_fail "[llength $fclk_sinks] fclk and [llength $pclk_sinks] pclk sinks found"
  }
  lassign [spread $fclk_sinks] fclk_min fclk_max
  lassign [spread $pclk_sinks] pclk_min pclk_max
  judge "fclk insertion from the block pin" $fclk_max $insertion_max_ps
  judge "pclk insertion from the block pin" $pclk_max $insertion_max_ps
  judge "skew between fclk and pclk sinks" \
    [expr {max($fclk_max - $pclk_min, $pclk_max - $fclk_min)}] $fclk_pclk_skew_max_ps

  for {set i 0} {$i < $flat_copies} {incr i} {
    judge "trunk to u_port$i/fclk" [pin_arrival u_port$i fclk fclk] $trunk_max_ps
    lassign [spread [of_kind {fclk pclk} u_port$i]] low high
    judge "skew within u_port$i" [expr {$high - $low}] $partition_skew_max_ps
  }
}

# ============================================================================
# Both modes: lclk insertion from the partition pin
# ============================================================================
# lclk reaches the lclk side of each mux in both modes, and every pclk sink
# in link mode.
set lclk_kinds [expr {$flat_mode eq "link" ? {lclk pclk} : {lclk}}]
for {set i 0} {$i < $flat_copies} {incr i} {
  set own [of_kind $lclk_kinds u_port$i]
  if {![llength $own]} {
    flat_fail "no lclk sink found in u_port$i"
  }
  lassign [spread $own] low high
  judge "lclk insertion in u_port$i from its pin" [expr {$high - [pin_arrival u_port$i lclk lclk$i]}] \
    $lclk_insertion_max_ps
}

# ============================================================================
# Verdict
# ============================================================================
set figure [format "%s SS, %d flops" $flat_mode [llength $sinks]]
if {!$flat_parasitics} {
  append figure ", no parasitics"
}
if {[llength $failures]} {
  set worst [lindex [lsort -real -decreasing -index 0 $failures] 0 1]
  puts "OWN CHECK FAIL clock: $figure, [llength $failures] of $budgets budgets missed, worst $worst"
  exit 1
}
puts "OWN CHECK PASS clock: $figure, all $budgets insertion and skew budgets met"
