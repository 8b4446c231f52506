# ----------------------------------------------------------------------------
# scripts/flat_load.tcl                      Flat sfl_top for one mode, corner
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl and check_clock_tree.tcl in sta. Any missing
# input ends the session through flat_fail, which the caller defines.
foreach variable {SFL_FLAT_MODE SFL_FLAT_CORNER SFL_FLAT_PORT_NETLIST SFL_FLAT_TOP_NETLIST
                  SFL_FLAT_PORT_SPEF SFL_FLAT_TOP_SPEF SFL_FLAT_WORK FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    flat_fail "$variable is not set"
  }
}
set flat_mode   $::env(SFL_FLAT_MODE)
set flat_corner $::env(SFL_FLAT_CORNER)
set flat_copies 8
if {$flat_mode ni {fabric link shift}} {
  flat_fail "mode $flat_mode is not fabric, link or shift"
}
if {$flat_corner ni {SS FF}} {
  flat_fail "corner $flat_corner is not SS or FF"
}

# ============================================================================
# Libraries
# ============================================================================
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs {*}[list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${flat_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flat_corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${flat_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${flat_corner}_nldm_211120.lib.gz]
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

# The kit's ICG arcs carry a condition that leaves a gate with its enable
# held high passing no rising edge, so every register behind the partition's
# always-enabled fclk gate would go unclocked. A copy without it is read.
file mkdir $::env(SFL_FLAT_WORK)
foreach lib $libs {
  if {![file readable $lib]} {
    flat_fail "Liberty file $lib is missing"
  }
  if {[string match *_SEQ_* $lib]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $::env(SFL_FLAT_WORK)/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
foreach netlist [list $::env(SFL_FLAT_PORT_NETLIST) $::env(SFL_FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    flat_fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design sfl_top

# Placed data has no extraction yet: SPEF "none" times the wires as ideal,
# and the summary line says so.
set flat_parasitics [expr {$::env(SFL_FLAT_TOP_SPEF) ne "none"}]
if {$flat_parasitics} {
  foreach spef [list $::env(SFL_FLAT_TOP_SPEF) $::env(SFL_FLAT_PORT_SPEF)] {
    if {![file readable $spef]} {
      flat_fail "parasitics $spef are missing"
    }
  }
  read_spef $::env(SFL_FLAT_TOP_SPEF)
  for {set i 0} {$i < $flat_copies} {incr i} {
    read_spef -path u_port$i $::env(SFL_FLAT_PORT_SPEF)
  }
}

# ============================================================================
# Constraints
# ============================================================================
# SFL_FLAT_SDC names a test case in place of the mode's own file.
set flat_sdc constraints/sfl_top_$flat_mode.sdc
if {[info exists ::env(SFL_FLAT_SDC)] && $::env(SFL_FLAT_SDC) ne ""} {
  set flat_sdc $::env(SFL_FLAT_SDC)
}
if {![file readable $flat_sdc]} {
  flat_fail "constraints $flat_sdc are missing"
}
set ::clock_tree_built 1
source $flat_sdc

# Inside each partition copy: pclk is a generated clock at the mux output,
# and the partition's own exceptions apply from the file that its SDC
# sources (mux gate, lockup latches and crossings).
source constraints/sfl_port_exceptions.sdc
set functional [expr {$flat_mode ne "shift"}]
for {set i 0} {$i < $flat_copies && $functional} {incr i} {
  if {$flat_mode eq "link"} {
    set master lclk$i
    set period 1280
  } else {
    set master fclk
    set period 1000
  }
  create_generated_clock -name pclk$i -divide_by 1 -add -source [get_ports $master] \
    -master_clock $master [get_pins u_port$i/u_clkmux/u_pclk_or/u_cell/Y]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks pclk$i]
  set_clock_uncertainty -hold 8 [get_clocks pclk$i]
  set_propagated_clock [get_clocks pclk$i]
  sfl_port_exceptions u_port$i/ $flat_mode pclk$i fclk
}
