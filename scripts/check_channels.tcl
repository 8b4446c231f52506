# ----------------------------------------------------------------------------
# scripts/check_channels.tcl                 Top channel widths between slots
# ----------------------------------------------------------------------------
# Channels between partition slots (specification, section 6.2)
set channel_max_um 12.0
set partition      sfl_port
set copies         8

proc verdict {result figure} {
  puts "OWN CHECK $result channels: $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# ============================================================================
# Layout
# ============================================================================
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Partition slots, west to east
# ============================================================================
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  if {![$inst isPlaced]} {
    verdict FAIL "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend slots [list [$inst getName] [$box xMin] [$box xMax] [$box yMin]]
}
if {[llength $slots] != $copies} {
  verdict FAIL "[llength $slots] instances of $partition, $copies expected"
}
set slots [lsort -integer -index 1 $slots]

# ============================================================================
# Channels
# ============================================================================
set failures {}
set widest 0.0
set widest_at ""
set row_y [lindex $slots 0 3]
foreach west [lrange $slots 0 end-1] east [lrange $slots 1 end] {
  lassign $west west_name - west_right
  lassign $east east_name east_left - east_y
  set width [expr {($east_left - $west_right) / $units}]
  puts [format "  channel %s to %s: %.2f um" $west_name $east_name $width]
  if {$east_y != $row_y} {
    lappend failures "$east_name is not in the row of [lindex $slots 0 0]"
  }
  if {$width <= 0} {
    lappend failures [format "%s overlaps %s by %.2f um" $east_name $west_name [expr {-$width}]]
  } elseif {$width > $channel_max_um} {
    lappend failures [format "channel %s to %s is %.2f um wide" $west_name $east_name $width]
  }
  if {$width > $widest} {
    set widest $width
    set widest_at "$west_name to $east_name"
  }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts "FAIL $failure"
}
verdict [expr {[llength $failures] ? "FAIL" : "PASS"}] \
  [format "widest channel %.2f um, %s (at most %.0f um)" $widest $widest_at $channel_max_um]
