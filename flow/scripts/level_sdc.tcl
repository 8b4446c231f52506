# ----------------------------------------------------------------------------
# flow/scripts/level_sdc.tcl                One mode's SDC written out flat
# ----------------------------------------------------------------------------
# The mode SDCs measure their port budgets from the clock arrival on this
# layout, so all three corners and their parasitics are loaded before the
# SDC is read. The reference pins are then right at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS TT FF}

# Libraries of each corner, named one by one as in level_views.tcl
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $file _] group ending
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$ending
    }
  }
  foreach lib [string map [list \{corner\} $corner] [string trim $::env(VIEW_MACRO_LIBS)]] {
    if {![file exists $lib]} {
      utl::error FLW 951 "macro view $lib is missing"
    }
    read_liberty -corner $corner $lib
  }
}

read_db $::env(VIEW_ODB)

# Parasitics
# Sign-off writes its SPEF with the divider '|' where the layout is flat and
# names hold a slash, and the reader must be told so.
foreach corner $corners {
  set spef [string map [list \{corner\} $corner] $::env(VIEW_SPEF)]
  if {[file exists $spef]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  } elseif {$::env(VIEW_ESTIMATES) eq "1"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    utl::warn FLW 950 "SDC from placement estimates, not from the routed layout"
    break
  } else {
    utl::error FLW 952 "no parasitics for $corner ($spef)"
  }
}

set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

file mkdir [file dirname $::env(VIEW_SDC_OUT)]
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)

# write_sdc names a library cell with its library, which differs by corner
# for the partition's views, and repeats the command for each corner. The
# copy names the cell alone, once, so that it reads with any corner's views.
set file [open $::env(VIEW_SDC_OUT)]
set lines [split [read $file] \n]
close $file
set kept {}
set seen [dict create]
foreach line $lines {
  if {[regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set file [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $file [join $kept \n]
close $file
