# ----------------------------------------------------------------------------
# top_route_ndr.tcl                 Trunk rule back ahead of the detailed route
# ----------------------------------------------------------------------------
# top_route_layers.tcl takes every non-default rule off for global routing
# and marks the trunk's nets. They get the clock_trunk rule (twice the
# spacing) back here, so the detailed router and every later ECO route keep
# it. A marked net without the rule in the database stops the step.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set restored 0
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net sfl_trunk_ndr] eq "NULL"} {
        continue
    }
    if {$rule eq "NULL"} {
        utl::error FLW 986 "net [$net getName] is marked for clock_trunk, and the database has no such rule"
    }
    $net setNonDefaultRule $rule
    incr restored
}
if {$restored == 0} {
    utl::error FLW 987 "no net is marked for the clock_trunk rule"
}
utl::info FLW 985 "clock_trunk rule restored on $restored nets"
