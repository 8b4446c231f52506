# ----------------------------------------------------------------------------
# scripts/check_floorplan.tcl               Floorplan and scan targets check
# ----------------------------------------------------------------------------
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

# ============================================================================
# Targets
# ============================================================================
set utilization_min  55.0
set utilization_max  61.0
set aspect_min       2.5
set aspect_max       3.5
set top_layer        M5
set pin_layers       {M3 M5}
set south_patterns   {phy_* lclk link_rst_n}
set north_patterns   {fab_* fclk scan_*}
set scan_twins       {^DFFHQNx[123]_ASAP7_75t_}
set scan_flops       {^SDFHx[1-4]_ASAP7_75t_}

# ============================================================================
# Inputs
# ============================================================================
foreach variable {SFL_CHECK_ODB SFL_CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL $variable names no readable file"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}

set settings {}
set handle [open $::env(SFL_CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
foreach key {DIE_AREA CORE_AREA MAX_ROUTING_LAYER IO_PLACER_V} {
  if {![dict exists $settings $key]} {
    fail "settings: $key is not set in $::env(SFL_CHECK_SETTINGS)"
  }
}

read_db $::env(SFL_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / $::units}]
}

proc box_text {box} {
  return [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc same_box {box text} {
  if {[llength $text] != 4} {
    return 0
  }
  foreach actual [box_text $box] wanted $text {
    if {abs($actual - $wanted) > 0.005} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Outline
# ============================================================================
if {[dict exists $settings DIE_AREA] && ![same_box $die [dict get $settings DIE_AREA]]} {
  fail "outline: die [box_text $die] differs from DIE_AREA [dict get $settings DIE_AREA]"
}
if {[dict exists $settings CORE_AREA] && ![same_box $core [dict get $settings CORE_AREA]]} {
  fail "outline: core [box_text $core] differs from CORE_AREA [dict get $settings CORE_AREA]"
}
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  fail [format "outline: height/width %.2f outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}
lappend notes [format "outline %.2f x %.2f um, height/width %.2f" $die_width $die_height $aspect]

# ============================================================================
# Utilization and keep-outs
# ============================================================================
# Every placed instance counts (cells, taps, buffers, macros), and every one
# must lie inside the core, off the pin band between core and die edge.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set flops 0
set scanned 0
set unswapped {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    fail "placement: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[regexp $scan_twins $name]} {
    lappend unswapped [$inst getName]
  }
  if {[regexp $scan_flops $name]} {
    incr scanned
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[$master isBlock] && [$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro: [$inst getName] has orientation [$inst getOrient]"
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail [format "utilization: %.1f%% outside %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
}
if {$outside} {
  fail "keep-out: $outside instances reach outside the core"
}
lappend notes [format "utilization %.1f%% of %.1f um2 core" $utilization $core_area]

# ============================================================================
# Scan flops
# ============================================================================
if {[llength $unswapped]} {
  fail "scan: [llength $unswapped] flops with a scan twin left unswapped, e.g. [lindex $unswapped 0]"
}
if {$scanned == 0} {
  fail "scan: no scan flops in the design"
}
lappend notes "scan flops $scanned of $flops flops (chains are stitched after placement)"

# ============================================================================
# Pins
# ============================================================================
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[dict exists $settings IO_PLACER_V]} {
  foreach layer [dict get $settings IO_PLACER_V] {
    if {$layer ni $pin_layers} {
      fail "pins: IO_PLACER_V names $layer, not one of $pin_layers"
    }
  }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[matches_any $name $south_patterns]} {
    set edge [$die yMin]
    set side south
  } elseif {[matches_any $name $north_patterns]} {
    set edge [$die yMax]
    set side north
  } else {
    fail "pins: $name has no assigned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "pins: $name is on $layer"
      }
      if {[$box yMin] != $edge && [$box yMax] != $edge} {
        fail "pins: $name is not on the $side edge"
      }
    }
  }
  incr pin_count
}
lappend notes "pins $pin_count on their edges"

# ============================================================================
# Routing layers
# ============================================================================
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict exists $settings MAX_ROUTING_LAYER]
    && [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "layers: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
# Signal wires do not exist before routing, so supply shapes are checked.
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "layers: $high_shapes supply shapes above $top_layer"
}

# ============================================================================
# Verdict
# ============================================================================
foreach note $notes {
  puts "  $note"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
