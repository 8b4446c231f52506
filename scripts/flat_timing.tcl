# ----------------------------------------------------------------------------
# scripts/flat_timing.tcl                    Flat setup and hold across levels
# ----------------------------------------------------------------------------
# Every mode closes on the one layout, setup at SS and hold at SS and FF
# (specification, sections 4.2 and 5.1).
set slack_min_ps 0.0
set setup_corners {SS}
set hold_corners  {SS FF}

proc flat_fail {message} {
  puts "OWN CHECK FAIL flat-timing: $message"
  exit 1
}

source scripts/flat_load.tcl

# ============================================================================
# Slack
# ============================================================================
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    flat_fail "$flat_mode $flat_corner: no constrained path gave a slack ($value)"
  }
}

puts "  worst setup path"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "  worst hold path"
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# ============================================================================
# Verdict
# ============================================================================
set failures {}
if {$flat_corner in $setup_corners && $setup < $slack_min_ps} {
  lappend failures setup
}
if {$flat_corner in $hold_corners && $hold < $slack_min_ps} {
  lappend failures hold
}
set figure [format "%s %s setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f)" \
  $flat_mode $flat_corner $setup $setup_tns $hold $hold_tns]
if {!$flat_parasitics} {
  append figure ", no parasitics"
}
if {[llength $failures]} {
  puts "OWN CHECK FAIL flat-timing: $figure, [join $failures { and }] below $slack_min_ps ps"
  exit 1
}
puts "OWN CHECK PASS flat-timing: $figure"
