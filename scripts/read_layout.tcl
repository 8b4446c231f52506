# ----------------------------------------------------------------------------
# scripts/read_layout.tcl                    Layout loader of the own checks
# ----------------------------------------------------------------------------
# A routed database, or a DEF with its LEFs for the test cases. The caller
# defines verdict.
if {[info exists ::env(SFL_CHECK_DEF)]} {
  foreach lef $::env(SFL_CHECK_LEFS) {
    if {![file readable $lef]} {
      verdict FAIL "LEF $lef is missing"
    }
    if {[catch {read_lef $lef} message]} {
      verdict FAIL "cannot read $lef: $message"
    }
  }
  if {[catch {read_def $::env(SFL_CHECK_DEF)} message]} {
    verdict FAIL "cannot read $::env(SFL_CHECK_DEF): $message"
  }
} elseif {[info exists ::env(SFL_CHECK_ODB)] && [file readable $::env(SFL_CHECK_ODB)]} {
  if {[catch {read_db $::env(SFL_CHECK_ODB)} message]} {
    verdict FAIL "cannot read $::env(SFL_CHECK_ODB): $message"
  }
} else {
  verdict FAIL "no readable database in SFL_CHECK_ODB"
}
