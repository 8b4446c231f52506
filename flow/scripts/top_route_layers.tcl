# ----------------------------------------------------------------------------
# top_route_layers.tcl                        Global-route capacity by layer
# ----------------------------------------------------------------------------
# Over the partitions and the SRAMs only M6 runs east to west, and the line
# buffer's read data cross the two centre banks there. Two router passes on
# run T18's placement left 77,051 tracks over capacity with 0.30 to 0.08 on
# M2 to M7, 23,705 with the values below and 14,687 with none, so only the
# pin layers keep a reduction. The placer ran with the platform's flat 0.25.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
