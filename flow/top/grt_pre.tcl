# ============================================================================
# grt_pre.tcl
# Routing layers and capacity of the top
# ============================================================================

# Repair settings that the place-and-route tool keeps in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# The slices block M1 to M5 over their area, so the band and the channels
# carry the lower layers, and the long links run on M6 and M7.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
source $::env(LAYER_PARASITICS_FILE)
