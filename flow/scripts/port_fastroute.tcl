# ----------------------------------------------------------------------------
# flow/scripts/port_fastroute.tcl           Global routing layers and derating
# ----------------------------------------------------------------------------
# The partition routes signals on M2 to M5 only. With the platform's 25%
# derating, global routing ended with 196 overflows on M3 and M5 along the
# PHY pins of the south edge (GRT-0116), so the derating is 10%. It is set
# just before global routing, because the placer reads it too.
set_global_routing_layer_adjustment M2-M5 0.10
set_routing_layers -clock M4-M5
set_routing_layers -signal M2-M5
