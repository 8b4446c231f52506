# ----------------------------------------------------------------------------
# scripts/check_outline.tcl                  Partition outline and utilization
# ----------------------------------------------------------------------------
# Partition outline, about 1:3 at 58% (specification, section 6.1). The
# outline is derived from the placed area, so the placed database is held
# to the utilization band; with SFL_OUTLINE_REPORT set, a later database's
# density is reported beside it and not judged.
set aspect_min       2.5
set aspect_max       3.5
set utilization_min  55.0
set utilization_max  61.0

proc verdict {result figure} {
  puts "OWN CHECK $result outline: $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# ============================================================================
# Layout
# ============================================================================
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
  verdict FAIL "[$block getName] has no core area"
}

# ============================================================================
# Outline
# ============================================================================
set width  [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set aspect [expr {$height / $width}]
set failures {}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  lappend failures [format "height/width %.2f outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}

# ============================================================================
# Utilization
# ============================================================================
# Cells, taps and macros over the core. Filler and decap cells (CORE SPACER)
# are added after routing and stay out.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] / $units * [$master getHeight] / $units}]
  incr cells
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {[info exists ::env(SFL_OUTLINE_REPORT)] && $::env(SFL_OUTLINE_REPORT) ne ""} {
  puts [format "OWN CHECK REPORT outline: %s density %.1f%% (%d cells, %.0f of %.0f um2), not judged" \
    [$block getName] $utilization $cells $cell_area $core_area]
  exit 0
}
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  lappend failures [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
}

# ============================================================================
# Verdict
# ============================================================================
set figure [format "%s %.2f x %.2f um, height/width %.2f, utilization %.1f%% (%d cells, %.0f of %.0f um2)" \
  [$block getName] $width $height $aspect $utilization $cells $cell_area $core_area]
foreach failure $failures {
  puts "FAIL $failure"
}
verdict [expr {[llength $failures] ? "FAIL" : "PASS"}] $figure
