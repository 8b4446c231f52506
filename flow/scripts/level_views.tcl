# ----------------------------------------------------------------------------
# flow/scripts/level_views.tcl              Timing model of a level, one corner
# ----------------------------------------------------------------------------
# Run once per corner: with several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses in the level above.
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flavour  [string map {slow SS typical TT fast FF} $corner]

# The platform holds a second SIMPLE_RVT_FF file, so the files that the flow
# and sign-off read are named one by one.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $file _] group ending
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_$ending
  }
}

# Macros: the SRAMs and, at the top, the partition's view of this corner
set macro_libs [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : ""}]
foreach lib [string map [list \{corner\} $corner] [string trim $macro_libs]] {
  if {![file exists $lib]} {
    utl::error FLW 951 "macro view $lib is missing"
  }
  read_liberty $lib
}

# The mode SDCs propagate their clocks on a built tree only.
set clock_tree_built 1
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] tied_gates.tcl]

# Parasitics
# A level that is not routed gets placement estimates only where
# VIEW_ESTIMATES allows them, so that such a view never passes for a routed
# one. Sign-off writes its SPEF with the divider '|' where the layout is
# flat and names hold a slash, and the reader must be told so.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} elseif {[info exists ::env(VIEW_ESTIMATES)] && $::env(VIEW_ESTIMATES) eq "1"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  utl::warn FLW 950 "view of $corner from placement estimates, not from the routed layout"
} else {
  utl::error FLW 952 "no parasitics for the $corner view (VIEW_SPEF '$spef')"
}

# The clock ports' own transition would count into every arc.
set_input_transition 0 [get_ports $::env(VIEW_CLOCKS)]

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
