# ----------------------------------------------------------------------------
# flow/scripts/gpl_checks.tcl               CI checks after global placement
# ----------------------------------------------------------------------------
set odb_file $::env(SFL_CHECK_ODB)
set sdc_file $::env(SFL_CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# ============================================================================
# Database and libraries
# ============================================================================
source $platform/liberty_suppressions.tcl
read_db $odb_file
foreach tag {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Every warning that OpenSTA's Tcl layer raises while the SDC is read counts
# (STA-0363 pin not found, STA-0366 port not found, STA-0440 wrong
# direction and the like), so none is lost among the log's other lines.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings [format "STA-%04d %s" $id $message]
  ::sta::sta_warn_reported $id $message
}
read_sdc $sdc_file
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $sdc_warnings {
  lappend failures "sdc: $warning"
}

source [file join [file dirname [info script]] tied_gates.tcl]

# ============================================================================
# Unconstrained endpoints and other setup faults
# ============================================================================
# Scan inputs stay open until the chains are stitched, and a pin held by a
# tie cell carries no path. Every other endpoint must be constrained.
proc setup_report {args} {
  sta::redirect_string_begin
  check_setup -verbose {*}$args
  set lines {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match {\[WARNING STA-1521\]*} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

set open_scan 0
foreach line [setup_report -unconstrained_endpoints] {
  if {[string match Warning:* $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} && [string match */SI $line]} {
      incr open_scan
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
  }
  lappend failures "unconstrained: $line"
}
# A clock input that a mode leaves unselected needs no delay (SFL_CLOCK_PORTS).
foreach line [setup_report -no_input_delay] {
  if {![string match Warning:* $line] && $line ni $::env(SFL_CLOCK_PORTS)} {
    lappend failures "no input delay: $line"
  }
}
foreach line [setup_report -no_output_delay -multiple_clock -no_clock -loops -generated_clocks] {
  lappend failures "check_setup: $line"
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
# Cells added since the power grid (repair and port buffers) are joined by
# the grid's own rules first. A supply pin that no rule reaches stays open.
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend failures "supply: [expr {$open_supply - 10}] more supply pins off their nets"
}
# Cells are not legal yet after global placement, so the grid is checked
# alone (-floorplanning) and the cells by their connections above.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: check_power_grid -net $net_name: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================
set label "[file tail $sdc_file] on [file tail $odb_file]"
puts "gpl_checks: [llength $macros] macros, $open_supply open supply pins, $open_scan open scan inputs, [llength $sdc_warnings] SDC warnings"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "GPL CHECK FAIL: $label"
  exit 1
}
puts "GPL CHECK PASS: $label"
