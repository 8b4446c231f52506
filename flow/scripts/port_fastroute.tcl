# ----------------------------------------------------------------------------
# flow/scripts/port_fastroute.tcl           Global routing layers and derating
# ----------------------------------------------------------------------------
# The partition routes signals on M2 to M5 only. The adjustments are set
# just before global routing, because the placer reads them too.
#
# A flat 10% put half of the wire on M3 and left the detailed router with
# 16,000 violations after its first pass. Derating M2 and M3 by half moves
# vertical wire to M5 and keeps M2 free for pin access. Global routing then
# had M3 demand at 39% of what the flat 10% offered, without overflow.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_routing_layers -clock M4-M5
set_routing_layers -signal M2-M5
