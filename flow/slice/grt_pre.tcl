# ============================================================================
# grt_pre.tcl
# Layer capacities before global routing
# ============================================================================

# Every layer keeps a quarter of its tracks back, as on the platform. On
# the first floorplan a grading that held back more on M2 (0.45, 0.30,
# 0.20 and 0.15 on M2 to M5) overflowed by 21,190 tracks against 19,154,
# because the crowding there was of vertical tracks on M3 and M5.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
