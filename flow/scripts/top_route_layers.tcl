# ----------------------------------------------------------------------------
# top_route_layers.tcl                        Global-route capacity by layer
# ----------------------------------------------------------------------------
# Over the partitions and the SRAMs only M6 runs east to west, so M6 and M7
# keep their whole capacity for the line buffer's crossbar. The pin layers
# keep room for cell access: with 0.10, 0.05 and 0.05 on M2 to M4 the 45 um
# band of run T23 reached no overflow at global route, but the detailed
# router's first pass left 125,593 violations, 60,000 of them on M2.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

# Clock nets that drive no register stay on the upper layers, as the tree
# steps estimate them (set at the floorplan too, restated for a database
# that was floorplanned before the setting).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No clock net keeps a non-default rule into global routing. A route that
# still has overflow after its iterations drops the rule of one clock net
# and starts all its iterations again (GRT-0273), once for each ruled net:
# run T43 spent 41 minutes on 20 iterations and one such round, and run
# T47 (seven gcells one track over, in M6 over the partitions, after 15
# iterations) dropped the rule of the fclk root net, 90 um from any
# overflow, and was stopped in its second round after an hour. The trunk's
# nets are marked here and get their rule back in top_route_ndr.tcl, ahead
# of the detailed router, which routes them at twice the spacing.
set ruled 0
set marked 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    if {[$rule getName] eq "clock_trunk"} {
        odb::dbBoolProperty_create $net sfl_trunk_ndr 1
        incr marked
    } else {
        incr ruled
    }
    $net setNonDefaultRule NULL
}
utl::info FLW 984 "non-default rules: $marked trunk nets marked for the detailed route, $ruled other nets' rules taken off"
