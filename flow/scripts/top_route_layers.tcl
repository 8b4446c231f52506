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

# Only the trunk's nets keep a non-default rule into global routing. With
# the tree builder's rules on its root nets too, a route that still had
# overflow after its iterations dropped the rule of one congested clock net
# and started its iterations again (GRT-0273): run T43 spent 41 minutes on
# 20 iterations and one such round and was stopped. Its overflow lay in M6
# over the partitions, on the pass-through repeaters' nets, and at the
# centre of the SRAM row, not on the clock nets. The tree is now built with
# -apply_ndr none; a rule other than the trunk's found here is taken off
# and counted.
set ruled 0
set kept  0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || $rule eq "NULL"} {
        continue
    }
    if {[$rule getName] eq "clock_trunk"} {
        incr kept
    } else {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
utl::info FLW 984 "non-default rules: $kept trunk nets keep clock_trunk, $ruled other clock nets' rules taken off"
